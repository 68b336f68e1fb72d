set started [clock seconds]
source flow/setup.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
open_scenes 8_route {func shift}

set report_file $build/reports/final.txt
file delete $report_file $build/reports/final_paths.txt

# final views, written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_*} $build/final.v

# parasitics
# The platform's rules hold one model, so both corners read the same nominal SPEF and differ by their libraries.
# Sign-off's own extraction read the worst setup slack up to 0.14 ns and the worst hold slack 0.005 ns lower than
# this. The kit's openrcx rules put most of the wire capacitance into coupling and gave long Metal5 nets 3.4 times
# as much.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# timing of both modes at both corners
report_scenes "routed, extracted" $report_file
report_trees "routed, extracted" $report_file
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -scenes $scene -path_delay min_max -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $build/reports/final_paths.txt
}

# hold at the SRAM data and address pins, without the margin of the repairs
set macro_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *CLK [[$iterm getMTerm] getName]]} {
        lappend macro_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
set channel [open $report_file a]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set path [lindex [find_timing_paths -scenes $scene -path_delay min -to $macro_inputs -sort_by_slack] 0]
  set line [format "%-11s worst hold slack at SRAM inputs %.3f ns (%s)" $scene [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
  puts "timing: $line"
  puts $channel $line
}
close $channel

report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
report_design_area
puts "finish: wall time [expr {[clock seconds] - $started}] s"
