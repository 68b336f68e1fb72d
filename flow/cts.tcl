set started [clock seconds]
source flow/setup.tcl
source flow/scenes.tcl
open_scenes 6_place func

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set report_file $build/reports/clock_tree.txt
file delete $report_file

# insertion windows at the slow corner, from the clock port to the register clock pins
set windows {core_clk {2.4 3.0} pix_clk {1.6 2.2} tx_clk {1.6 2.2}}
set macro_lead 0.3
# a macro pin that every level leaves more than this much earlier than its target gets one cell more in front of
# its buffer, the one of extra_tap_cells that brings it nearest (the levels step by 0.1 to 0.2 ns)
set lead_tolerance 0.05
set extra_tap_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1}
set max_fanout 8
set trunk_cell sg13g2_buf_8
set trunk_span 320.0
set delay_cell sg13g2_buf_4

proc um {value} {
  expr {$value / double($::dbu)}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

proc note {line} {
  puts "cts: $line"
  set channel [open $::report_file a]
  puts $channel $line
  close $channel
}

# macro outlines with their halos, in um
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lappend keepouts [list [um [expr {[$box xMin] - [$halo xMin]}]] [um [expr {[$box yMin] - [$halo yMin]}]] \
    [um [expr {[$box xMax] + [$halo xMax]}]] [um [expr {[$box yMax] + [$halo yMax]}]]]
}
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# the nearest point in the core and outside every macro keep-out
proc clear_point {x y} {
  global keepouts core_box
  lassign $core_box x0 y0 x1 y1
  set x [expr {min(max($x, $x0 + 5.0), $x1 - 5.0)}]
  set y [expr {min(max($y, $y0 + 5.0), $y1 - 5.0)}]
  set exits {}
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      lappend exits [list [expr {$bx0 - 2.0}] $y] [list [expr {$bx1 + 2.0}] $y] [list $x [expr {$by0 - 2.0}]] \
        [list $x [expr {$by1 + 2.0}]]
    }
  }
  if {![llength $exits]} {
    return [list $x $y]
  }
  set best {}
  foreach exit $exits {
    lassign $exit ex ey
    if {$ex <= $x0 || $ex >= $x1 || $ey <= $y0 || $ey >= $y1} {
      continue
    }
    set inside 0
    foreach box $keepouts {
      lassign $box bx0 by0 bx1 by1
      if {$ex > $bx0 && $ex < $bx1 && $ey > $by0 && $ey < $by1} {
        set inside 1
      }
    }
    set distance [expr {abs($ex - $x) + abs($ey - $y)}]
    if {!$inside && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $ex $ey]
    }
  }
  if {$best eq ""} {
    error "cts: no free place near ($x, $y)"
  }
  lrange $best 1 2
}

proc place_at {inst point} {
  lassign $point x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chain_count {}

# a chain of count buffers in front of the given input pins, fed by their net; returns the new cells
proc insert_chain {loads count cell prefix points} {
  global block db
  set master [$db findMaster $cell]
  set feed [[lindex $loads 0] getNet]
  set cells {}
  for {set i 0} {$i < $count} {incr i} {
    set index [dict get [dict incr ::chain_count $prefix] $prefix]
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    set out [odb::dbNet_create $block ${prefix}_${index}_out]
    $out setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm X] connect $out
    place_at $inst [lindex $points [expr {min($i, [llength $points] - 1)}]]
    $inst setDoNotTouch 1
    lappend cells $inst
    set feed $out
  }
  foreach iterm $loads {
    reconnect $iterm $feed
  }
  return $cells
}

# moves a pin to another net, also on a dont_touch cell
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc input_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# takes a buffer out, its loads going to its input net
proc bypass {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  set loads [input_loads $out]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    reconnect $iterm $in
  }
  odb::dbNet_destroy $out
}

# clocks, their ports and multiplexers
set trees {}
foreach clock [dict keys $windows] {
  set port [$block findBTerm $clock]
  set mux ""
  foreach iterm [[$port getNet] getITerms] {
    if {[string match *_clock_mux* [[$iterm getInst] getName]]} {
      set mux [$iterm getInst]
    }
  }
  if {$mux eq ""} {
    error "cts: $clock reaches no clock multiplexer"
  }
  dict set trees $clock mux $mux
  dict set trees $clock port $port
}

# multiplexers beside their ports
# placement left each multiplexer between the functional and the scan clock ports, so the functional clock crossed
# the die twice; it stands at its functional port instead, and the slow scan clock takes the long way
foreach clock [dict keys $trees] {
  set mux [dict get $trees $clock mux]
  set box [[dict get $trees $clock port] getBBox]
  $mux setDoNotTouch 1
  place_at $mux [clear_point [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# trunks from each multiplexer to the middle of its registers, one stage every trunk_span um
foreach clock [dict keys $trees] {
  set mux [dict get $trees $clock mux]
  set sum_x 0.0
  set sum_y 0.0
  set pins [register_pins $clock]
  foreach pin $pins {
    lassign [inst_center [$block findInst [get_full_name [get_cells -of_objects $pin]]]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set start [inst_center $mux]
  set end [clear_point [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
  lassign $start x0 y0
  lassign $end x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $trunk_span)))}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    lappend points [clear_point [expr {$x0 + ($x1 - $x0) * $i / $count}] [expr {$y0 + ($y1 - $y0) * $i / $count}]]
  }
  set net [[$mux findITerm X] getNet]
  set cells [insert_chain [input_loads $net] $count $trunk_cell clock_trunk_$clock $points]
  dict set trees $clock tap [[[lindex $cells end] findITerm X] getNet]
  dict set trees $clock trunk $cells
  note [format "%-8s trunk of %d stages over %.0f um, from (%.0f, %.0f) to (%.0f, %.0f)" $clock $count $length \
    $x0 $y0 $x1 $y1]
}

# trees below the trunks
# The fanout limit of 8 in the kit's Liberty holds for clock nets too, so leaves drive 8 pins at most. The trunk
# buffers are dont_touch, or the builder would take them for an earlier tree and remove them. The bound on skew
# is among the router's own options.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $max_fanout -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 {*}$::env(ROUTER_CTS_OPTIONS)
estimate_parasitics -placement
report_cts -out_file $build/reports/cts.txt

foreach clock [dict keys $trees] {
  lassign [spread [register_pins $clock] $clock func_slow] low mean high
  note [format "%-8s after the tree builder: slow latency %.3f to %.3f ns, mean %.3f" $clock $low $high $mean]
}

# delay cells that bring a mean latency to its target, each chain learning the delay of one cell from its last
# round; about 0.11 ns at the slow corner to start with
set steps {}
proc cells_for {chain mean target} {
  global steps
  if {[dict exists $steps $chain added] && [dict get $steps $chain added] != 0} {
    set step [expr {abs(($mean - [dict get $steps $chain mean]) / [dict get $steps $chain added])}]
    if {$step > 0.05} {
      dict set steps $chain step $step
    }
  }
  if {![dict exists $steps $chain step]} {
    dict set steps $chain step 0.11
  }
  dict set steps $chain mean $mean
  expr {round(($target - $mean) / [dict get $steps $chain step])}
}

# delay at the head of each trunk, until the mean register latency is in the middle of its window
# The delay cells stand at the multiplexer, so that each adds the same short stage. Extraction after routing read
# the core tree 0.19 ns and the others 0.03 ns earlier than these estimates, so the aim is 0.1 ns above the middle.
set routing_allowance 0.1
for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  foreach clock [dict keys $trees] {
    lassign [dict get $windows $clock] low high
    lassign [spread [register_pins $clock] $clock func_slow] - mean -
    set count [cells_for $clock $mean [expr {($low + $high) / 2 + $routing_allowance}]]
    set mux [dict get $trees $clock mux]
    set padding [expr {[dict exists $trees $clock padding] ? [dict get $trees $clock padding] : {}}]
    if {$count > 0} {
      set net [[$mux findITerm X] getNet]
      set padding [concat [insert_chain [input_loads $net] $count $delay_cell clock_delay_$clock \
        [list [inst_center $mux]]] $padding]
    } elseif {$count < 0} {
      set count [expr {-min(-$count, [llength $padding])}]
      foreach inst [lrange $padding 0 [expr {-$count - 1}]] {
        bypass $inst
      }
      set padding [lrange $padding [expr {-$count}] end]
    }
    dict set trees $clock padding $padding
    dict set steps $clock added $count
    set changed [expr {$changed || $count != 0}]
    note [format "%-8s round %d: mean slow latency %.3f ns, window %.1f to %.1f, %+d delay cells" $clock $round \
      $mean $low $high $count]
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}

# macro clock pins ahead of their registers
# Each macro clock pin gets a buffer of its own beside it, fed from the level of the tree above its leaf whose
# latency comes nearest to that of the registers at its data pins less macro_lead, tried level by level. A level
# that already drives max_fanout pins is passed over. Where the nearest level still leaves the pin early by more
# than lead_tolerance, one cell of extra_tap_cells goes in front of the buffer if it comes nearer.
proc buffer_like {inst} {
  regexp {_(buf|inv|dlygate)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]
}

proc is_register {inst} {
  expr {[$inst findITerm SCD] ne "NULL"}
}

proc data_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
          dict set found $inst 1
          break
        }
        if {![buffer_like $inst]} {
          break
        }
        set net [[$inst findITerm A] getNet]
      }
    } elseif {[$iterm isOutputSignal]} {
      set nets [list $net]
      for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
          foreach load [input_loads $net] {
            set inst [$load getInst]
            if {[is_register $inst]} {
              dict set found $inst 1
            } elseif {[buffer_like $inst]} {
              lappend next [[$inst getFirstOutput] getNet]
            }
          }
        }
        set nets $next
      }
    }
  }
  dict keys $found
}

set tap_master [$db findMaster $delay_cell]
set tap_index 0
set macros_placed [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros_placed {
  set registers [data_registers $macro]
  foreach iterm [$macro getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match *_CLK $pin_name] || [string match *BIST* $pin_name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$macro getName]/$pin_name]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set values {}
    foreach register $registers {
      set value [latency [get_pins [$register getName]/CLK] $clock func_slow]
      if {$value ne ""} {
        lappend values $value
      }
    }
    if {![llength $values]} {
      error "cts: no registers found at the data pins of [$macro getName]"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set target [expr {$mean - $macro_lead}]

    # the levels above the pin, up to the trunk
    set leaf [$iterm getNet]
    set levels {}
    set net $leaf
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![buffer_like $inst] || [string match clock_* [$inst getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
      lappend levels $net
    }

    set tap_name clock_tap_$tap_index
    set buffer [odb::dbInst_create $block $tap_master $tap_name]
    set tap_net [odb::dbNet_create $block ${tap_name}_out]
    incr tap_index
    $tap_net setSigType CLOCK
    set box [$iterm getBBox]
    place_at $buffer [clear_point [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    [$buffer findITerm X] connect $tap_net
    reconnect $iterm $tap_net
    set best {}
    foreach net $levels {
      if {[llength [input_loads $net]] >= $max_fanout} {
        continue
      }
      reconnect [$buffer findITerm A] $net
      estimate_parasitics -placement
      set value [latency $pin $clock func_slow]
      if {$best eq "" || abs($value - $target) < abs([lindex $best 0] - $target)} {
        set best [list $value $net]
      }
      if {$value < $target - 0.1} {
        break
      }
    }
    if {$best eq ""} {
      error "cts: [$macro getName]/$pin_name has no tree level above it"
    }
    reconnect [$buffer findITerm A] [lindex $best 1]
    $buffer setDoNotTouch 1

    # still too early: one cell more between the level and the buffer, if one comes nearer to the target
    if {[lindex $best 0] < $target - $lead_tolerance} {
      set feed [lindex $best 1]
      set spot [inst_center $buffer]
      set extra_net [odb::dbNet_create $block ${tap_name}_in]
      $extra_net setSigType CLOCK
      reconnect [$buffer findITerm A] $extra_net
      set chosen ""
      foreach cell $extra_tap_cells {
        set extra [odb::dbInst_create $block [$db findMaster $cell] ${tap_name}_delay]
        place_at $extra [clear_point {*}$spot]
        [$extra findITerm A] connect $feed
        [$extra findITerm X] connect $extra_net
        estimate_parasitics -placement
        set value [latency $pin $clock func_slow]
        if {abs($value - $target) < abs([lindex $best 0] - $target)} {
          set best [list $value $feed]
          set chosen $cell
        }
        odb::dbInst_destroy $extra
      }
      if {$chosen eq ""} {
        reconnect [$buffer findITerm A] $feed
        odb::dbNet_destroy $extra_net
      } else {
        set extra [odb::dbInst_create $block [$db findMaster $chosen] ${tap_name}_delay]
        place_at $extra [clear_point {*}$spot]
        [$extra findITerm A] connect $feed
        [$extra findITerm X] connect $extra_net
        $extra setDoNotTouch 1
        note [format "%-42s %-6s one %s more in front of its buffer" [$macro getName] $pin_name $chosen]
      }
    }

    # a leaf buffer that drove only this pin goes
    set net $leaf
    while {![llength [input_loads $net]]} {
      set driver [[$net getFirstOutput] getInst]
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $upstream
    }
    note [format "%-42s %-6s registers %.3f ns (%d), pin %.3f ns, ahead by %.3f" [$macro getName] $pin_name $mean \
      [llength $values] [lindex $best 0] [expr {$mean - [lindex $best 0]}]]
  }
}

# scan clock into each tree
# In shift, scan_clk drives all three trees, and the functional D pins of the synchronizers stay timed, so every
# crossing between domains is a hold path. The scan clock therefore enters the earlier trees through delay cells
# in front of their multiplexers, until the trees' mean latencies in shift agree.
set tree_pins [dict create]
foreach clock [dict keys $trees] {
  dict set tree_pins $clock [register_pins $clock]
}
add_mode shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement
for {set round 1} {$round <= 4} {incr round} {
  set means {}
  foreach clock [dict keys $trees] {
    lassign [spread [dict get $tree_pins $clock] scan_clk shift_slow] - mean -
    dict set means $clock $mean
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set changed 0
  foreach clock [dict keys $trees] {
    set mean [dict get $means $clock]
    set count [expr {max(0, [cells_for scan_$clock $mean $latest])}]
    dict set steps scan_$clock added $count
    if {$count > 0} {
      set mux [dict get $trees $clock mux]
      insert_chain [list [$mux findITerm A1]] $count $delay_cell clock_delay_scan_$clock [list [inst_center $mux]]
      set changed 1
    }
    note [format "%-8s round %d: mean slow latency in shift %.3f ns, latest tree %.3f, %+d delay cells" $clock \
      $round $mean $latest $count]
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}

# legal places for the new cells
detailed_placement
check_placement
global_connect
check_supply_pins

# the SDC again, now with the port delays at the mean arrival of each tree
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode constraints/$mode.sdc
}
macro_hold_margin {func shift}
estimate_parasitics -placement

report_trees "after the tree" $report_file
report_scenes "after the tree" $report_file

# setup, then hold with the SRAM margin
repair_timing -setup -setup_margin 0
set before [cell_names]
repair_timing -hold -hold_margin $hold_margin
lassign [added_cells $before] hold_count hold_area
detailed_placement
check_placement
global_connect
check_supply_pins
estimate_parasitics -placement

set cell_area [standard_cell_area]
note [format "\nhold cells %d, %.0f um2, %.2f %% of %.0f um2 of standard cells" $hold_count $hold_area \
  [expr {100 * $hold_area / $cell_area}] $cell_area]
report_trees "after repair" $report_file
report_scenes "after repair" $report_file
report_clock_skew -digits 3 > $build/reports/clock_skew.txt

save_stage 7_cts
note [format "\nwall time %d s" [expr {[clock seconds] - $started}]]
