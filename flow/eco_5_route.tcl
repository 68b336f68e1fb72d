source flow/eco.tcl
open_report 5_route
open_eco eco_4_repair
read_start
step_done "read"

# The router keeps the wires of every net that still has them and routes those left without, on the guides of the
# incremental global routes.
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
set channel [open $build/reports/eco_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
note "router violations: $violations"
note "cells of the release moved by routing: [moved_count]"
note "antenna violations after routing: [check_antennas -report_file $build/reports/antennas.txt]"
step_done "detailed route"

save_eco eco_5_route
stage_done "route"
