set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set top $::env(DESIGN_TOP)
set build $::env(BUILD_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
set_thread_count $::env(THREADS)

# one mode and one corner a session, so that each view keeps its own corner's delays
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set macro_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_$macro_corner($corner).lib
}
read_db $build/final.odb

# the hand-off constraints of the mode without a driving cell on the clock ports
# A driver there would be counted into every arc of the model, and the top drives these pins with its own tree.
set input [open $views/$top.$mode.sdc]
set text [read $input]
close $input
set clock_ports [lmap {line port} [regexp -all -inline -line {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $text] {
  set port
}]
if {![llength $clock_ports]} {
  error "views: $views/$top.$mode.sdc creates no clock on a port"
}
set model_sdc $build/views_model_${mode}_$corner.sdc
set output [open $model_sdc w]
set undriven {}
foreach line [split $text \n] {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
    lappend undriven $port
    continue
  }
  puts $output $line
}
close $output
if {[lsort $undriven] ne [lsort $clock_ports]} {
  error "views: driving cells left out on {$undriven}, the clock ports are {$clock_ports}"
}
read_sdc $model_sdc
read_spef $build/final.spef

write_timing_model -library_name ${top}_${mode}_$corner $views/${top}_${mode}_$corner.lib

# abstract, once
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
puts "views: $mode $corner written, clock ports [join $clock_ports {, }] undriven"
