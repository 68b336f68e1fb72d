proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^./]+)\.} $name -> unit]} {
    return $unit
  }
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  return top
}

set report [open $build/reports/timing.txt w]
foreach clock [get_clocks *] {
  set group [get_name $clock]
  set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set line [format "%-10s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %6d" $group $worst $total [llength $paths]]
  puts "timing: $line"
  puts $report $line
}

# the worst endpoints, grouped by the units at the two ends of their paths
puts $report "\nworst 2000 endpoints of each path group, by start and end unit"
set by_units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $by_units $key]} {
    dict set by_units $key [list $slack 0 0]
  }
  lassign [dict get $by_units $key] worst count failing
  dict set by_units $key [list [expr {min($worst, $slack)}] [incr count] [expr {$failing + ($slack < 0)}]]
}
set rows [lmap {key value} $by_units { list $key {*}$value }]
foreach row [lrange [lsort -real -index 1 $rows] 0 29] {
  lassign $row key worst count failing
  puts $report [format "  %-44s worst %8.3f ns  endpoints %5d  failing %5d" $key $worst $count $failing]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $build/reports/timing_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/electrical.txt
