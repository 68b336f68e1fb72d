source flow/eco.tcl
open_report 6_routed_repair
open_eco eco_5_route
read_start
set edits [read_edit]
time_all_scenes
set cone [cone_pins $edits]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
step_done "read and extract"

report_cone "routed" $cone
report_scenes "routed" $stage_report

# The last misses are repaired on the extracted parasitics of the routed layout: each round repairs the new logic,
# routes what it changed and extracts again, and a round that loses is taken back. The cells of the release and the
# new clock cells stay as they are.
source $::env(ROUTER_ECO_ROUTED_REPAIR)
set kept [keep_release]
set clock_cells {}
foreach inst [$block getInsts] {
  if {[is_new $inst] && ![$inst isDoNotTouch] && [regexp {^clk(buf|dly)_eco_|_gate\.u_cell$} [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend clock_cells $inst
  }
}
set before [cell_names]
routed_repair 0 $hold_margin $platform/rcx_patterns.rules
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}
release_kept $kept
lassign [added_cells $before] count area
note [format "routed repair added %d cells, %.0f um2; cells of the release moved %d, resized %d" $count $area \
  [moved_count] [resized_count]]
note "antenna violations after the routed repair: [check_antennas]"
step_done "routed repair"

# fill, supplies
filler_placement $fill_cells
global_connect
check_placement
check_supply_pins
step_done "fill"

save_eco eco_6_routed_repair
stage_done "routed repair"
