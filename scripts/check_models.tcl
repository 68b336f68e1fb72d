set top $::env(DESIGN_TOP)
set mode $::env(MODEL_MODE)
set instances {u0 u1 u2 u3}

# clocks with their periods, and the ports that each mode times
dict set clocks func {core_clk 8.695 pix_clk 16.0 tx_clk 8.0}
dict set clocks shift {scan_clk 40.0}
dict set buses func {pix_valid {in 1} pix_data {in 64} pix_ready {out 1} spot_valid {out 1} spot_data {out 64}
  spot_ready {in 1}}
dict set buses shift {scan_in {in 8} scan_out {out 8}}

# a top with four instances, each port of the mode on a top port of its own
set clock_ports [dict keys [dict get $clocks $mode]]
set ports $clock_ports
set declarations [lmap clock $clock_ports { set clock "  input $clock;" }]
set cells {}
foreach instance $instances {
  set connections [lmap clock $clock_ports { set clock ".$clock\($clock\)" }]
  dict for {bus entry} [dict get $buses $mode] {
    lassign $entry direction width
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend ports ${instance}_$bus
    lappend declarations "  [expr {$direction eq "in" ? "input" : "output"}] $range${instance}_$bus;"
    lappend connections ".$bus\(${instance}_$bus\)"
  }
  lappend cells "  $top $instance ([join $connections {, }]);"
}
set wrapper [open $::env(MODEL_WRAPPER) w]
puts $wrapper "module chip ([join $ports {, }]);\n[join $declarations \n]\n[join $cells \n]\nendmodule"
close $wrapper

# the kit's cells, the model, the top
read_liberty $::env(CELL_LIB)
read_liberty $::env(MODEL_LIB)
read_verilog $::env(MODEL_WRAPPER)
link_design chip
dict for {clock period} [dict get $clocks $mode] {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_input_delay 0.0 -clock [lindex [all_clocks] 0] [all_inputs -no_clocks]
set_output_delay 0.0 -clock [lindex [all_clocks] 0] [all_outputs]
foreach clock [lrange [all_clocks] 1 end] {
  set_input_delay 0.0 -clock $clock -add_delay [all_inputs -no_clocks]
  set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
}

# every bit of every instance's ports timed for setup and hold against a clock of the mode
set untimed {}
set count 0
foreach port [lsort [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }]] {
  set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    incr count
    if {![llength [find_timing_paths $side [get_ports $port] -path_delay $delay]]} {
      lappend untimed "$port $delay"
    }
  }
}
if {[llength $untimed]} {
  puts "models: FAIL [file tail $::env(MODEL_LIB)]: [llength $untimed] of $count port checks of $mode at the top\
    have no timed path, such as [lrange $untimed 0 3]"
  exit 1
}
puts "models: PASS [file tail $::env(MODEL_LIB)]: $count port checks of $mode timed on four instances"
