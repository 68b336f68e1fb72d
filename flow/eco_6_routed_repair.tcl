source flow/eco.tcl
open_report 6_routed_repair
open_eco eco_5_route
read_start
set edits [read_edit]
time_all_scenes
set cone [cone_pins $edits]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_6_start.spef
read_spef $build/eco_6_start.spef
step_done "read and extract"

report_cone "routed" $cone
report_scenes "routed" $stage_report

# The last misses are repaired on the extracted parasitics of the routed layout: each round repairs the new logic,
# routes what it changed and extracts again, and a round that loses is taken back. The cells of the release and the
# new clock cells stay as they are.
source $::env(ROUTER_ECO_ROUTED_REPAIR)
set kept [keep_release_and_clocks]
# The sign-off times the slow corner with 1.12 times the extracted capacitance, which the router's extraction leaves
# out: on the long new wires of R19 that made the worst setup path 0.39 ns later in the sign-off than here
# (forward_hit to write_main[130]: +0.381 ns here, -0.008 ns there). The repair aims that much above zero.
set routed_setup_margin 0.4
set before [cell_names]
routed_repair $routed_setup_margin $hold_margin $platform/rcx_patterns.rules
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
