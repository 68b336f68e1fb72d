set platform $::env(PLATFORM_DIR)
set build [file normalize $::env(BUILD_DIR)]
set_thread_count $::env(THREADS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $build/7_cts.def
source $platform/setRC.tcl
set_routing_layers -signal Metal1-Metal5

# the route stage's capacity adjustments, read from its script so that both stay one list
set channel [open flow/route.tcl]
foreach line [split [read $channel] \n] {
  if {[string match "set_global_routing_layer_adjustment *" $line]} {
    eval $line
  }
}
close $channel
global_route -allow_congestion -verbose

gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
set die [ord::get_die_area]
save_image -area $die -resolution 2.0 $build/reports/congestion.png
puts "congestion: map written"
exit
