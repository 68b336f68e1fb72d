source flow/setup.tcl
source flow/ties.tcl
open_stage 5_scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the floorplan's tie cells stay as they are until the pins are legal and are then regrouped below
foreach inst [$block getInsts] {
  if {[dict exists $tie_names [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

estimate_parasitics -placement

# port buffers, then slew, load and fanout
# slews are held to 0.8 ns, far under the kit's 2.5 ns, because a weak gate driving a wire between the macro rows
# otherwise costs up to a nanosecond, and scan_en is held by case analysis in both modes, so its tree needs
# -case_ports
buffer_ports
set_max_transition 0.8 [current_design]
repair_design -case_ports
detailed_placement

# tied pins by tie master and band of rows
# a macro pin counts where its tie cell can stand, in the first row beyond the macro's halo, with the depth from
# there to the pin
set band_height [expr {$tie_band_rows * $row_height}]
set tied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $tie_names [$master getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  set pin [[$output getMTerm] getName]
  set net [$output getNet]
  if {[llength [$net getBTerms]]} {
    error "ties: [$inst getName] drives a port"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set depth 0
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      set box [$load getBBox]
      set halo [$load getHalo]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set stand [expr {[$box yMin] - [$halo yMin] - $row_height / 2}]
      } else {
        set stand [expr {[$box yMax] + [$halo yMax] + $row_height / 2}]
      }
      set depth [expr {abs($y - $stand)}]
      set y $stand
    }
    set band [expr {($y - [$core yMin]) / $band_height}]
    dict lappend tied [list [$master getName] $pin $band] [list $x $y $depth $iterm]
    $iterm disconnect
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

proc place_tie {master pin group} {
  global db
  set master [$db findMaster $master]
  set tie [add_tie $master $pin [lmap load $group { lindex $load 3 }]]
  set xs [lmap load $group { lindex $load 0 }]
  set ys [lmap load $group { lindex $load 1 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$master getHeight]) / 2}]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
}

# one tie cell for each run along a band, at the centre of its pins
# a run ends at the fanout bound or where its farthest pin would pass the reach less two rows, which are left for
# legalizing the tie cell, and the tie cells are kept from later repairs, which would merge neighbours past the bounds
set spread [expr {2 * (round($tie_reach * $dbu) - 2 * $row_height)}]
foreach key [lsort [dict keys $tied]] {
  lassign $key master pin
  set group {}
  foreach load [lsort -integer -index 0 [dict get $tied $key]] {
    lassign $load x y depth
    if {[llength $group] && ([llength $group] == $tie_fanout
        || $x - $west + max($top, $y) - min($bottom, $y) + 2 * max($deepest, $depth) > $spread)} {
      place_tie $master $pin $group
      set group {}
    }
    if {![llength $group]} {
      lassign [list $x $y $y $depth] west bottom top deepest
    }
    lappend group $load
    set bottom [expr {min($bottom, $y)}]
    set top [expr {max($top, $y)}]
    set deepest [expr {max($deepest, $depth)}]
  }
  place_tie $master $pin $group
}

detailed_placement
check_placement -verbose

# tie fanout and reach after legalization
set fanouts [dict create]
set farthest 0
set farthest_pin ""
foreach inst [$block getInsts] {
  if {![dict exists $tie_names [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set tie_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set tie_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads 0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    lassign [$iterm getAvgXY] - x y
    set reach [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
    if {$reach > $farthest} {
      set farthest $reach
      set farthest_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$inst getName]"
    }
  }
  dict incr fanouts $loads
}
set ties [tcl::mathop::+ {*}[dict values $fanouts]]
set pins 0
dict for {loads count} $fanouts {
  incr pins [expr {$loads * $count}]
}
set report [open $build/reports/ties.txt w]
foreach {label value} [list \
    "tie cells" $ties \
    "tied pins" $pins \
    "tie cells by fanout" [lsort -integer -stride 2 $fanouts] \
    "farthest pin um" [format "%.2f, %s" [expr {$farthest / double($dbu)}] $farthest_pin]] {
  puts [format "ties: %-24s %s" $label $value]
  puts $report [format "%-24s %s" $label $value]
}
close $report
if {[tcl::mathfunc::max {*}[dict keys $fanouts]] > $tie_fanout || $farthest > $tie_reach * $dbu} {
  error "ties: a tie cell drives more than $tie_fanout pins or lies more than $tie_reach um from one"
}

# the new buffers and ties join the supply nets
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
source flow/report_timing.tcl

save_stage 6_place
write_def $build/PLACED.def
write_verilog $build/placed.v
