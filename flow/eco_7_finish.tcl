source flow/eco.tcl
open_report 7_finish
open_eco eco_6_routed_repair
read_start
set edits [read_edit]
time_all_scenes
step_done "read"

# figures against the release: cells added, removed, resized and moved, and the nets whose pins changed or that
# touch such a cell, whose wires the ECO made again
set added 0
set removed 0
set resized 0
set moved 0
set end_cells [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master_name]} {
    continue
  }
  set name [$inst getName]
  dict set end_cells $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] start_master start_place
  if {$start_master ne $master_name} {
    incr resized
  }
  if {$start_place ne [$inst getLocation]} {
    incr moved
  }
}
foreach name [dict keys $start_cells] {
  if {![dict exists $end_cells $name]} {
    incr removed
  }
}
note [format "cells added %d, removed %d, resized %d, moved %d; nets rerouted %d" $added $removed $resized $moved \
  [llength [changed_nets]]]
step_done "figures"

# outputs as the release's finish stage writes them
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_*} $build/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
step_done "write and extract"

set cone [cone_pins $edits]
report_cone "routed, extracted" $cone
report_scenes "routed, extracted" $stage_report
report_trees "routed, extracted" $stage_report
file delete $build/reports/eco_paths.txt
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -scenes $scene -path_delay min_max -to $cone -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $build/reports/eco_paths.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.txt
step_done "timing"
stage_done "finish"
