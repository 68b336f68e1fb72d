set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)

# netlist, parasitics and constraints of one mode, one corner
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set macro_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_$macro_corner($corner).lib
}
read_verilog $::env(PORT_NETLIST)
link_design $::env(DESIGN_TOP)

# parasitics before and after the constraints, as in the hand-off views
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
read_spef $::env(PORT_SPEF)

# every driver with a load must have its parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq "" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] drivers with a load have no parasitics, such as [lrange $missing 0 3]"
}

# worst setup and hold slack of the paths from each input and to each output, "none" where no constrained path
# starts or ends there; clock ports are left out
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set lines {}
foreach {ports side} [list [all_inputs] -from [all_outputs] -to] {
  foreach port [lsort [lmap port $ports { get_full_name $port }]] {
    if {$port in $clock_ports} {
      continue
    }
    foreach {check delay} {setup max hold min} {
      set worst none
      foreach path [find_timing_paths $side [get_ports $port] -path_delay $delay] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne "none"} {
        set worst [format %.4f $worst]
      }
      lappend lines "$mode $corner $port $check $worst"
    }
  }
}
set table [open $::env(PORT_TABLE) w]
puts $table [join $lines \n]
close $table
puts "ports: $mode $corner, [llength $lines] slacks from [file tail $::env(PORT_SDC)]"
