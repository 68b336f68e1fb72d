source flow/eco.tcl
open_report 3_clock
open_eco eco_2_place
read_start
set edits [read_edit]

# The taps are judged at the slow corner alone, as the sign-off judges the windows, with the routed parasitics of
# the release. A net whose pins changed, and every new net, is estimated from the placement where it is timed.
set_mode func
define_scene func_slow -mode func -liberty $slow_views
read_sdc -mode func constraints/func.sdc
read_spef [file rootname $::env(ECO_START)].spef

set windows {core_clk {2.4 3.0} pix_clk {1.6 2.2} tx_clk {1.6 2.2}}
set skew_limits {core_clk 0.6 pix_clk 0.5 tx_clk 0.5}
set targets [dict create]
foreach clock [dict keys $windows] {
  lassign [spread [register_pins $clock] $clock func_slow] low mean high
  dict set targets $clock $mean
  note [format "%-8s release registers at %.3f to %.3f ns, mean %.3f (routed, slow corner)" $clock $low $high $mean]
}
step_done "read"

# the nets below a clock source through buffers and inverters
proc clock_net {inst} {
  set output [cell_output $inst]
  expr {$output eq "NULL" ? "NULL" : [$output getNet]}
}

proc tree_nets {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [passes_on $inst] && [clock_net $inst] ne "NULL"} {
        lappend pending [clock_net $inst]
      }
    }
  }
  return $found
}

# leaves: nets that clock registers alone, so that a new register arrives with its neighbours and not with a gate
# or a macro ahead of them
proc tree_leaves {nets} {
  set leaves {}
  foreach net $nets {
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_flop [$iterm getInst]]} {
        incr registers
      } else {
        incr others
      }
    }
    if {$registers && !$others} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set input [[$driver getInst] findITerm A]
  expr {$input eq "NULL" ? "NULL" : [$input getNet]}
}

set buffer_index 0
proc add_buffer {master_name feed point} {
  global block db buffer_index
  set name clkbuf_eco_$buffer_index
  incr buffer_index
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  if {$feed ne "NULL"} {
    [$inst findITerm A] connect $feed
  }
  [$inst findITerm X] connect $net
  lassign $point x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Groups of at most max_fanout points within max_span of each other, split in halves across the longer side. The
# span bound keeps a leaf off far registers: in R19 a leaf over registers of a piece place spread across the die
# left clock slews of 394 ps at the typical corner, against a limit of 150 ps.
# Only the leaves of a tree get the bound (span in um, 0 for none).
set max_span 80.0
proc clusters {items {span 0}} {
  global max_fanout dbu
  set xs [lmap item $items { lindex $item 1 0 }]
  set ys [lmap item $items { lindex $item 1 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || ([llength $items] <= $max_fanout && ($span == 0 || $width + $height <= $span * $dbu))} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index [list 1 $axis] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [clusters [lrange $sorted 0 $half-1] $span] [clusters [lrange $sorted $half end] $span]
}

proc mean_point {items} {
  set xs [lmap item $items { lindex $item 1 0 }]
  set ys [lmap item $items { lindex $item 1 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
}

# a tree from a net down to clock pins: leaves of sg13g2_buf_4, levels of sg13g2_buf_8 above them
proc build_tree {root pins} {
  global max_fanout max_span
  set items [lmap iterm $pins { list $iterm [center [$iterm getInst]] }]
  set level 0
  while {[llength $items] > $max_fanout} {
    set cell [expr {$level ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    set next {}
    foreach group [clusters $items [expr {$level ? 0 : $max_span}]] {
      set point [mean_point $group]
      set net [add_buffer $cell $root $point]
      foreach item $group {
        reconnect [lindex $item 0] $net
      }
      set buffer [[$net getFirstOutput] getInst]
      lappend next [list [$buffer findITerm A] $point]
    }
    set items $next
    incr level
  }

  # The clock gate's own output is weak: with the top level of a tree of 241 registers on it, it took 0.96 ns and
  # left a slew of 1.07 ns, so a strong buffer beside the gate takes that load.
  set net [add_buffer sg13g2_buf_8 $root [driver_point $root]]
  foreach item $items {
    reconnect [lindex $item 0] $net
  }
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_of {source_name source_pin} {
  if {$source_name eq "PORT"} {
    return $source_pin
  }
  set inst [find_inst $source_name]
  foreach pin {CLK A0 A} {
    if {[$inst findITerm $pin] ne "NULL"} {
      return [clock_port [$inst findITerm $pin]]
    }
  }
  error "eco: no clock behind $source_name"
}

proc source_net {source_name source_pin} {
  global block
  if {$source_name eq "PORT"} {
    return [[$block findBTerm $source_pin] getNet]
  }
  set iterm [[find_inst $source_name] findITerm $source_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${source_name}__gclk]
    $iterm connect $net
  }
  $net setSigType CLOCK
  return $net
}

set clock_sinks [dict create]
foreach entry [dict get $edits clock] {
  lassign $entry inst_name pin source_name source_pin
  dict lappend clock_sinks [list $source_name $source_pin] [[find_inst $inst_name] findITerm $pin]
}

# sources that are new clock gates first, each with a tree of its own
set gate_registers [dict create]
dict for {source pins} $clock_sinks {
  lassign $source source_name source_pin
  if {$source_name ne "PORT" && [is_new [find_inst $source_name]]} {
    set gate [find_inst $source_name]
    build_tree [source_net $source_name $source_pin] $pins
    dict set gate_registers $gate [lmap iterm $pins { sta_pin $iterm }]
    dict unset clock_sinks $source
  }
}
step_done "gate trees"

# registers on the trees of the release: the nearest leaf with room within 100 um, else a new leaf beside the
# register under the parent of the nearest leaf
set leaf_hangs 0
set new_leaves 0
set gate_taps [dict create]
dict for {source pins} $clock_sinks {
  lassign $source source_name source_pin
  set root [source_net $source_name $source_pin]
  set nets [tree_nets $root]
  set leaves [tree_leaves $nets]
  set clock [clock_of $source_name $source_pin]
  foreach iterm $pins {
    set inst [$iterm getInst]
    if {[dict exists $gate_registers $inst]} {
      dict lappend gate_taps [list $clock $root] $iterm
      continue
    }
    set point [center $inst]
    set best ""
    foreach leaf $leaves {
      if {[input_count $leaf] >= $max_fanout} {
        continue
      }
      set gap [distance $point [driver_point $leaf]]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $leaf]
      }
    }
    if {$best ne "" && [lindex $best 0] < 100 * $dbu} {
      reconnect $iterm [lindex $best 1]
      incr leaf_hangs
      continue
    }
    set best ""
    foreach leaf $leaves {
      set parent [parent_net $leaf]
      if {$parent eq "NULL" || [input_count $parent] >= $max_fanout} {
        continue
      }
      set gap [distance $point [driver_point $leaf]]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $leaf $parent]
      }
    }
    if {$best eq ""} {
      error "eco: no tree level with room for [$inst getName]"
    }
    set leaf_master [[[[lindex $best 1] getFirstOutput] getInst] getMaster]
    set net [add_buffer [$leaf_master getName] [lindex $best 2] $point]
    reconnect $iterm $net
    lappend leaves $net
    incr new_leaves
  }
}
note "clock pins on leaves with room: $leaf_hangs, on new leaves: $new_leaves"
step_done "registers"

# New clock gates hang in groups of at most max_fanout on a branch buffer beside them. The branch is fed from the
# net of the release's tree, trunk or delay chain included, whose arrival leaves the least delay to add and the
# shortest way, and delay cells in front of the branch buffer bring the mean of the gates' registers to the
# release's routed mean.
set delay_cell sg13g2_buf_4

proc group_mean {gates clock} {
  global gate_registers
  set pins {}
  foreach gate $gates {
    lappend pins {*}[dict get $gate_registers $gate]
  }
  lindex [spread $pins $clock func_slow] 1
}

proc driver_arrival {net clock} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  latency [sta_pin $driver] $clock func_slow
}

# The way from a tree net to a branch: a tap buffer beside the net's driver, so that the long wire to the branch
# loads the release's tree with one input alone, then count delay cells beside the branch buffer.
proc add_delay {branch feed count} {
  global block db delay_cell buffer_index
  set spots [concat [list [driver_point $feed]] [lrepeat $count [center $branch]]]
  set masters [concat sg13g2_buf_8 [lrepeat $count $delay_cell]]
  foreach point $spots master $masters {
    set name clkdly_eco_$buffer_index
    incr buffer_index
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm X] connect $net
    lassign $point x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set feed $net
  }
  reconnect [$branch findITerm A] $feed
}

# takes the tap buffer and delay cells in front of a branch buffer out again
proc clear_delay {branch} {
  set net [[$branch findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkdly_eco_* [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    set feed [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    reconnect [$branch findITerm A] $feed
    set net $feed
  }
  return $net
}

set gate_feeds [dict create]
set branches 0
set delay_cells 0
dict for {key pins} $gate_taps {
  lassign $key clock root
  set target [dict get $targets $clock]
  set arrivals [dict create]
  foreach net [tree_nets $root] {
    set value [driver_arrival $net $clock]
    if {$value ne ""} {
      dict set arrivals $net $value
    }
  }

  foreach group [clusters [lmap iterm $pins { list $iterm [center [$iterm getInst]] }]] {
    set point [mean_point $group]
    set gates [lmap item $group { [lindex $item 0] getInst }]
    set branch_net [add_buffer sg13g2_buf_4 NULL $point]
    set branch [[$branch_net getFirstOutput] getInst]
    foreach item $group {
      reconnect [lindex $item 0] $branch_net
    }
    incr branches

    # the delay from the tree net to the registers, measured through a tap on the source net
    add_delay $branch $root 0
    set tap [[[[$branch findITerm A] getNet] getFirstOutput] getInst]
    set depth [expr {[group_mean $gates $clock] - [latency [sta_pin [$tap findITerm A]] $clock func_slow]}]
    clear_delay $branch
    set wanted [expr {$target - $depth}]

    # candidates: the nets that arrive before the wanted time, by delay still to add and by distance
    set candidates {}
    dict for {net value} $arrivals {
      if {$value > $wanted + 0.1 || [input_count $net] >= $max_fanout} {
        continue
      }
      set gap [expr {[distance $point [driver_point $net]] / double($dbu)}]
      lappend candidates [list [expr {($wanted - $value) / 0.1 + $gap / 200.0}] $net]
    }
    if {![llength $candidates]} {
      error "eco: no tree net arrives early enough for the gates around [[lindex $gates 0] getName]"
    }
    # each of the nearest candidates with as many delay cells as bring the mean nearest to the target
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 4] {
      set net [lindex $candidate 1]
      set gap [expr {[distance $point [driver_point $net]] / double($dbu)}]
      for {set count 0} {$count <= 8} {incr count} {
        clear_delay $branch
        add_delay $branch $net $count
        set mean [group_mean $gates $clock]
        puts [format "eco: try %s on %s with %d delay cells: mean %.3f" [[lindex $gates 0] getName] [$net getName] \
          $count $mean]
        set cost [expr {abs($target - $mean) / 0.05 + $count / 4.0 + $gap / 400.0}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $net $count $mean]
        }
        if {$mean > $target} {
          break
        }
      }
    }
    lassign $best - feed count mean
    clear_delay $branch
    add_delay $branch $feed $count
    incr delay_cells $count
    foreach gate $gates {
      dict set gate_feeds $gate [list $feed $count]
    }
  }
}
note "clock gates on $branches branches with $delay_cells delay cells"
step_done "gate taps"

legalize
global_connect
check_supply_pins
note "cells of the release moved by legalizing: [moved_count]"
step_done "legalize"

# foreseen arrivals at the slow corner on the legal places
dict for {gate pins} $gate_registers {
  set clock [clock_of [$gate getName] GCLK]
  lassign [spread $pins $clock func_slow] low mean high
  lassign [dict get $gate_feeds $gate] feed count
  note [format "clock gate %s on %s with %d delay cells, its %d registers foreseen at %.3f to %.3f ns, mean %.3f, against a routed mean of %.3f" \
    [$gate getName] [$feed getName] $count [llength $pins] $low $high $mean [dict get $targets $clock]]
}
foreach clock [dict keys $windows] {
  lassign [spread [register_pins $clock] $clock func_slow] low mean high
  lassign [dict get $windows $clock] floor ceiling
  note [format "%-8s registers foreseen at %.3f to %.3f ns, mean %.3f, skew %.3f (window %.1f to %.1f, skew %.1f)" \
    $clock $low $high $mean [expr {$high - $low}] $floor $ceiling [dict get $skew_limits $clock]]
}
step_done "clock report"

save_eco eco_3_clock
stage_done "clock"
