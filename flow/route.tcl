set started [clock seconds]
source flow/setup.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
open_scenes 7_cts {func shift}
macro_hold_margin {func shift}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report_file $build/reports/route.txt
file delete $report_file

proc note {line} {
  puts "route: $line"
  set channel [open $::report_file a]
  puts $channel $line
  close $channel
}

# routing capacity by layer
# Global routing fills about a fifth of the tracks on each layer, so only small shares are held back for the
# detailed router. The stock 0.65 on Metal2, and 0.3 and 0.1 after it, left a few gcell edges over the macros' pin
# rows above their reduced capacity. Metal4 keeps its whole capacity, because one vertical edge at the north-east
# corner of u_moment2 went one track over a 5% reserve while its real tracks were free, at 17% use of the layer.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.05

# Routing goes on only without overflow. The router writes every gcell edge that is short of tracks into the
# congestion report.
proc route_globally {} {
  global build
  set file $build/reports/congestion.rpt
  file delete $file
  global_route -congestion_report_file $file -allow_congestion -verbose
  set short 0
  set excess 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        incr short
        incr excess [expr {max(1, $usage - $capacity)}]
      }
    }
    close $channel
  }
  note "overflow after global routing: $short gcell edges short of tracks, $excess tracks over"
  if {$short} {
    error "route: global routing overflows on $short gcell edges, see $file"
  }
}

route_globally
estimate_parasitics -global_routing
report_scenes "after global routing" $report_file

# repairs on the global routes, then new routes for what they changed
repair_design
repair_timing -setup -setup_margin 0
set before [cell_names]
repair_timing -hold -hold_margin $hold_margin
lassign [added_cells $before] hold_count hold_area
note [format "hold cells added on the global routes: %d, %.0f um2" $hold_count $hold_area]
detailed_placement
check_placement
route_globally
estimate_parasitics -global_routing
report_scenes "after repair on global routes" $report_file

# antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement
global_connect
check_supply_pins
route_globally
note "antenna violations on the global routes: [check_antennas]"

# fillers before detailed routing
# Only fill cells: the decap cells break rule M1.b, and fillers placed after routing can sit on its Metal1.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -verbose 1
set channel [open $build/reports/route_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
note "router violations: $violations"
note "antenna violations after routing: [check_antennas -report_file $build/reports/antennas.txt]"

save_stage 8_route
note "wall time [expr {[clock seconds] - $started}] s"
