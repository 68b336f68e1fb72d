source flow/eco.tcl
open_report 4_repair
open_eco eco_3_clock
read_start
set edits [read_edit]
time_all_scenes
set cone [cone_pins $edits]

# Every net is estimated from the placement now and from the global routes later, the nets of the release too, so
# that the repairs see one kind of parasitics; the routed figures come from the extraction at the end.
estimate_parasitics -placement
step_done "read"

report_cone "after placement" $cone
report_scenes "after placement" $stage_report
report_trees "after placement" $stage_report
step_done "timing after placement"

# Repairs on the new logic, with the margins of the release's place and clock tree stages. The cells of the release
# stay as they are, and so do the new clock cells.
proc repair {} {
  global hold_margin
  set kept [keep_release_and_clocks]
  repair_design
  repair_timing -setup -setup_margin 0 {*}$::env(ROUTER_ECO_REPAIR_OPTIONS)
  repair_timing -hold -hold_margin $hold_margin {*}$::env(ROUTER_ECO_REPAIR_OPTIONS)
  release_kept $kept
  legalize
  global_connect
  check_supply_pins
}

foreach mode {func shift} {
  set_mode $mode
  set_max_transition 0.8 [current_design]
}
set_mode func

set before [cell_names]
repair
estimate_parasitics -placement
lassign [added_cells $before] count area
note [format "repair added %d cells, %.0f um2; cells of the release moved %d, resized %d" $count $area \
  [moved_count] [resized_count]]
report_cone "after repair" $cone
step_done "repair"

# global routes for every net whose pins changed or moved
routing_adjustments
global_route -start_incremental
unroute [changed_nets]
global_route -end_incremental
estimate_parasitics -global_routing
report_cone "on global routes" $cone
step_done "global route"

# repair on the global routes, each change routed again at the end of the session
global_route -start_incremental
set before [cell_names]
repair
global_route -end_incremental
estimate_parasitics -global_routing
lassign [added_cells $before] count area
note [format "repair on the global routes added %d cells, %.0f um2; cells of the release moved %d, resized %d" \
  $count $area [moved_count] [resized_count]]
report_cone "after repair on global routes" $cone
report_scenes "after repair on global routes" $stage_report
step_done "repair on global routes"

# antennas on the new global routes; nets whose pins the diodes changed are routed again
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [pin_names $net]
  }
}
global_route -start_incremental
set diodes [repair_antennas sg13g2_antennanp -ratio_margin 20]
legalize
global_connect
check_supply_pins
set touched {}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [pin_names $net])} {
    lappend touched $net
  }
}
unroute $touched
global_route -end_incremental
note "antenna violations on the global routes: [check_antennas], diodes added: $diodes"
step_done "antennas"

save_eco eco_4_repair
stage_done "repair"
