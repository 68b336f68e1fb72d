set started [clock seconds]
source flow/setup.tcl
source flow/scenes.tcl
source flow/ties.tcl
set ::clock_tree_built 1

set report_file $build/reports/eco.txt
file delete $report_file $build/reports/eco_paths.txt

proc note {line} {
  puts "eco: $line"
  set channel [open $::report_file a]
  puts $channel $line
  close $channel
}

set step_start [clock seconds]
proc step_done {name} {
  global step_start
  set channel [open /proc/self/status]
  regexp {VmHWM:\s+(\d+) kB} [read $channel] -> peak
  close $channel
  note [format "step %-28s %5d s, peak memory %.1f GB" $name [expr {[clock seconds] - $step_start}] \
    [expr {$peak / 1048576.0}]]
  set step_start [clock seconds]
}

# The signed-off final.odb is read rather than 8_route.odb. Both hold the same layout (their DEFs are equal), but the
# release DEF, netlist, parasitics and GDS were written from final.odb, so the ECO starts where the sign-off ended.
read_db $::env(ECO_START)
foreach mode {func shift} {
  add_mode $mode
}
set_mode func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
macro_hold_margin {func shift}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set max_fanout 8
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# moves a pin to another net, also on a dont_touch cell
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $kept
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc input_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# where a net is driven from, in dbu
proc driver_point {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  center [$driver getInst]
}

proc is_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL"}
}

proc passes_on {inst} {
  regexp {^sg13g2_(buf|dlygate|inv)_} [[$inst getMaster] getName]
}

proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the start: every cell's master and place, and every net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# the rising clock arrival at a pin at the slow corner, midway between early and late
proc arrival {pin} {
  with_output_to_variable text {report_arrival -scene func_slow -digits 5 $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Mean register latency of each tree and the arrival at every clock net in the routed release. New clock gates aim
# at the routed mean. The estimates that the later steps time with read the routed tree up to 0.2 ns late at the
# slow corner, the more the higher the level, and a new branch about right, so a gate's tap is judged by its
# estimate less what the estimate adds at the tap.
read_spef [file rootname $::env(ECO_START)].spef
set targets [dict create]
foreach clock {core_clk pix_clk tx_clk} {
  lassign [spread [register_pins $clock] $clock func_slow] - mean -
  dict set targets $clock $mean
}
set routed_arrivals [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  set value [arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
  if {$value ne ""} {
    dict set routed_arrivals [$net getName] $value
  }
}

# scan chains of the release, for their domains
set chain_domains [dict create]
set channel [open [file dirname $::env(ECO_START)]/reports/scan_chains.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+)\s+(\S+)} $line -> chain domain]} {
    dict set chain_domains $chain $domain
  }
}
close $channel
step_done "read"

# the edit
set edits [dict create]
set channel [open $::env(ECO_EDIT)]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  dict lappend edits [lindex $line 0] [lrange $line 1 end]
}
close $channel
foreach kind {remove cell net connect tie port clock endpoint} {
  if {![dict exists $edits $kind]} {
    dict set edits $kind {}
  }
}
note [format "edit: %d cells to remove, %d to add, %d nets, %d connections, %d ties, %d clock pins" \
  [llength [dict get $edits remove]] [llength [dict get $edits cell]] [llength [dict get $edits net]] \
  [llength [dict get $edits connect]] [llength [dict get $edits tie]] [llength [dict get $edits clock]]]

remove_fillers

# routing capacity as in the route stage
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.05
global_route -start_incremental

# The scan bit after a flop goes through buffers, delay cells and inverters to a scan data pin or a scan_out port.
# Returns the first pin on that way from which on every net carries the scan bit alone, so that it can be moved
# to another net with the hold cells behind it.
proc scan_hop {flop} {
  set net [[$flop findITerm Q] getNet]
  set way {}
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend way [list BTERM $bterm]
        break
      }
    }
    if {[llength $way] && [lindex $way end 0] eq "BTERM"} {
      break
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [list ITERM $iterm]
        break
      }
    }
    if {$next ne "NULL"} {
      lappend way $next
      break
    }
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [passes_on $inst] && [scan_behind [[cell_output $inst] getNet]]} {
        lappend way [list ITERM $iterm]
        set net [[cell_output $inst] getNet]
        set found 1
        break
      }
    }
    if {!$found} {
      error "eco: the scan chain after [$flop getName] is lost"
    }
  }
  for {set index 0} {$index < [llength $way] - 1} {incr index} {
    set alone 1
    foreach entry [lrange $way $index end-1] {
      set output [[cell_output [[lindex $entry 1] getInst]] getNet]
      if {[input_count $output] != 1} {
        set alone 0
      }
    }
    if {$alone} {
      return [lindex $way $index]
    }
  }
  lindex $way end
}

# whether a scan pin or port lies behind a net through cells that pass the bit on
proc scan_behind {net} {
  set pending [list $net]
  for {set count 0} {$count < 256 && [llength $pending]} {incr count} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return 1
      }
      if {[passes_on [$iterm getInst]]} {
        lappend pending [[cell_output [$iterm getInst]] getNet]
      }
    }
  }
  return 0
}

proc move_hop {hop net} {
  lassign $hop kind object
  if {$kind eq "BTERM"} {
    $object disconnect
    $object connect $net
  } else {
    reconnect $object $net
  }
}

# removed cells, a removed flop taken out of its chain first
set removed 0
foreach entry [dict get $edits remove] {
  set inst [find_inst [lindex $entry 0]]
  if {[is_flop $inst]} {
    move_hop [scan_hop $inst] [[$inst findITerm SCD] getNet]
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}

# new cells, flops as their scan twins, and new nets
set scan_enable [[$block findBTerm scan_en] getNet]
set new_cells {}
set new_flops {}
foreach entry [dict get $edits cell] {
  lassign $entry name master_name
  set twin [scan_twin $master_name]
  set master [$db findMaster [expr {$twin eq "" ? $master_name : $twin}]]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name exists already"
  }
  lappend new_cells $inst
  if {$twin ne ""} {
    lappend new_flops $inst
  }
}
foreach entry [dict get $edits net] {
  if {[odb::dbNet_create $block [lindex $entry 0]] eq "NULL"} {
    error "eco: net [lindex $entry 0] exists already"
  }
}

# connections with one net now, those with a choice of buffered copies once the new cells have places
set choices {}
foreach entry [dict get $edits connect] {
  set nets [lassign $entry inst_name pin]
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  if {[llength $nets] == 1} {
    reconnect $iterm [find_net [lindex $nets 0]]
  } else {
    reconnect $iterm NULL
    lappend choices [list $iterm [lmap name $nets { find_net $name }]]
  }
}
foreach entry [dict get $edits port] {
  set nets [lassign $entry port_name]
  set bterm [$block findBTerm $port_name]
  $bterm disconnect
  $bterm connect [find_net [lindex $nets 0]]
}
step_done "edit"

# first places: each new cell at the mean of the pins that it connects to, repeated so that cells joined only to new
# cells move towards the old ones
set new_set [dict create]
foreach inst $new_cells {
  dict set new_set $inst 1
}
set anchors [dict create]
set neighbours [dict create]
set all_x 0
set all_y 0
set all_count 0
foreach inst $new_cells {
  set points {}
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $new_set $other_inst]} {
        lappend cells $other_inst
      } else {
        lappend points [center $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  dict set anchors $inst $points
  dict set neighbours $inst $cells
  foreach point $points {
    lassign $point x y
    set all_x [expr {$all_x + $x}]
    set all_y [expr {$all_y + $y}]
    incr all_count
  }
}
set places [dict create]
foreach inst $new_cells {
  set points [dict get $anchors $inst]
  if {[llength $points]} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
  } elseif {$all_count} {
    set x [expr {$all_x / double($all_count)}]
    set y [expr {$all_y / double($all_count)}]
  } else {
    set core [$block getCoreArea]
    set x [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  }
  dict set places $inst [list $x $y]
}
for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  foreach inst $new_cells {
    set points [concat [dict get $anchors $inst] [lmap other [dict get $neighbours $inst] { dict get $places $other }]]
    if {![llength $points]} {
      dict set next $inst [dict get $places $inst]
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
    dict set next $inst [list $x $y]
  }
  set places $next
}
foreach inst $new_cells {
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# buffered copies: the nearest one whose driver has room, else the least loaded
foreach choice $choices {
  lassign $choice iterm nets
  set point [center [$iterm getInst]]
  set best ""
  foreach net $nets {
    set source [driver_point $net]
    if {$source eq ""} {
      continue
    }
    set loads [input_count $net]
    set cost [expr {[distance $point $source] + ($loads >= $max_fanout ? 1e9 * $loads : 0)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  if {$best eq ""} {
    error "eco: no driven net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  reconnect $iterm [lindex $best 1]
}

# tied pins: a tie cell of the release within reach that has room, else a new one beside the pin
set tie_masters {0 sg13g2_tielo 1 sg13g2_tiehi}
set tie_pins {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
set ties [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  dict for {value name} $tie_masters {
    if {$master_name eq $name && [[$inst findITerm [dict get $tie_pins $name]] getNet] ne "NULL"} {
      dict lappend ties $value $inst
    }
  }
}
set tie_index 0
set new_ties 0
foreach entry [dict get $edits tie] {
  lassign $entry inst_name pin value
  set iterm [[find_inst $inst_name] findITerm $pin]
  set point [center [$iterm getInst]]
  set chosen ""
  foreach tie [dict get $ties $value] {
    set net [[$tie findITerm [dict get $tie_pins [[$tie getMaster] getName]]] getNet]
    set gap [distance $point [center $tie]]
    if {[input_count $net] < $max_fanout && $gap < [expr {0.8 * $tie_reach * $dbu}]
        && ($chosen eq "" || $gap < [lindex $chosen 0])} {
      set chosen [list $gap $net]
    }
  }
  if {$chosen eq ""} {
    set master_name [dict get $tie_masters $value]
    set name eco_[dict get $tie_names $master_name]_$tie_index
    incr tie_index
    set tie [odb::dbInst_create $block [$db findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm [dict get $tie_pins $master_name]] connect $net
    lassign $point x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    lappend new_cells $tie
    dict lappend ties $value $tie
    incr new_ties
    set chosen [list 0 $net]
  }
  reconnect $iterm [lindex $chosen 1]
}

# scan enable of the new flops from the nearest scan_en net with room
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![dict exists $new_set $inst]} {
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL"} {
      dict set enable_nets $net 1
    }
  }
}
set enable_nets [dict keys $enable_nets]
foreach inst $new_flops {
  set point [center $inst]
  set best ""
  foreach net $enable_nets {
    set source [driver_point $net]
    set cost [expr {[distance $point $source] + ([input_count $net] >= $max_fanout ? 1e9 : 0)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  [$inst findITerm SCE] connect [lindex $best 1]
}
note [format "new cells placed: %d, %d of them flops, %d new tie cells; %d pins with a choice of buffered copies" \
  [llength $new_cells] [llength $new_flops] $new_ties [llength $choices]]
step_done "place and connect"

# legal places for new and resized cells, every other cell locked where it stands
proc legalize {} {
  global block start_cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} {
      continue
    }
    if {[lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# cells of the release that are no longer where they were
proc moved_count {} {
  global block start_cells
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
      incr count
    }
  }
  return $count
}

# the clock trees are grown over the new cells' legal places
legalize

# clocks
# Each new register hangs on a leaf of its clock's tree that drives fewer than max_fanout pins, the nearest one, or
# on a new leaf beside it under the parent of the nearest leaf. A new clock gate gets a tree of its own over its
# registers, and its clock pin is fed from the level of the tree above whose latency brings the gate's registers
# nearest to the mean of the tree's registers, as the macro taps of the clock tree stage are.
proc clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the nets below a clock source through buffers and inverters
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

# leaves: nets that clock registers or gates, with no macro among their pins
proc tree_leaves {nets} {
  set leaves {}
  foreach net $nets {
    set registers 0
    set macros 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        incr macros
      } elseif {![passes_on $inst]} {
        incr registers
      }
    }
    if {$registers && !$macros} {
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

set leaf_index 0
proc add_buffer {master_name feed point prefix} {
  global block db leaf_index
  set name ${prefix}_$leaf_index
  incr leaf_index
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $feed
  [$inst findITerm X] connect $net
  lassign $point x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $net
}

# groups of at most max_fanout points, split in halves across the longer side
proc clusters {items} {
  global max_fanout
  if {[llength $items] <= $max_fanout} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 0 }]
  set ys [lmap item $items { lindex $item 1 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index [list 1 $axis] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [clusters [lrange $sorted 0 $half-1]] [clusters [lrange $sorted $half end]]
}

proc mean_point {items} {
  set xs [lmap item $items { lindex $item 1 0 }]
  set ys [lmap item $items { lindex $item 1 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
}

# a tree from a net down to clock pins: leaves of sg13g2_buf_4, levels of sg13g2_buf_8 above them
proc build_tree {root pins} {
  global max_fanout
  set items [lmap iterm $pins { list $iterm [center [$iterm getInst]] }]
  set level 0
  while {[llength $items] > $max_fanout} {
    set cell [expr {$level ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    set next {}
    foreach group [clusters $items] {
      set point [mean_point $group]
      set net [add_buffer $cell $root $point clkbuf_eco]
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
  set net [add_buffer sg13g2_buf_8 $root [driver_point $root] clkbuf_eco]
  foreach item $items {
    reconnect [lindex $item 0] $net
  }
}

set clock_sinks [dict create]
foreach entry [dict get $edits clock] {
  lassign $entry inst_name pin source_name source_pin
  dict lappend clock_sinks [list $source_name $source_pin] [[find_inst $inst_name] findITerm $pin]
}

# sources that are new clock gates first, each with a tree of its own
set gate_sinks [dict create]
dict for {source pins} $clock_sinks {
  lassign $source source_name source_pin
  if {$source_name ne "PORT" && ![dict exists $start_cells $source_name]} {
    set gate [find_inst $source_name]
    set root [[$gate findITerm $source_pin] getNet]
    if {$root eq "NULL"} {
      set root [odb::dbNet_create $block [$gate getName]__gclk]
      [$gate findITerm $source_pin] connect $root
    }
    $root setSigType CLOCK
    build_tree $root $pins
    dict set gate_sinks $gate $pins
    dict unset clock_sinks $source
  }
}

estimate_parasitics -placement

# the functional clock port behind a pin, through buffers, clock gates and the clock multiplexers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm NULL
    foreach pin {CLK A0 A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set iterm [$inst findITerm $pin]
        break
      }
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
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

set leaf_hangs 0
set new_leaves 0
set gate_lines {}
dict for {source pins} $clock_sinks {
  lassign $source source_name source_pin
  if {$source_name eq "PORT"} {
    set root [[$block findBTerm $source_pin] getNet]
  } else {
    set root [[[find_inst $source_name] findITerm $source_pin] getNet]
  }
  set leaves [tree_leaves [tree_nets $root]]
  set clock [clock_of $source_name $source_pin]
  foreach iterm $pins {
    set inst [$iterm getInst]
    set point [center $inst]

    # a new gate: the tree level that brings its registers nearest to the mean latency
    if {[dict exists $gate_sinks $inst]} {
      set registers [lmap pin [dict get $gate_sinks $inst] {
        get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      }]
      set levels {}
      foreach leaf [lrange [lsort -real -index 0 [lmap leaf $leaves {
          list [distance $point [driver_point $leaf]] $leaf }]] 0 2] {
        set net [lindex $leaf 1]
        while {$net ne "NULL" && [lsearch -exact $levels $net] < 0} {
          lappend levels $net
          set driver [$net getFirstOutput]
          if {$driver eq "NULL" || [string match clock_* [[$driver getInst] getName]]} {
            break
          }
          set net [parent_net $net]
        }
      }
      set best ""
      foreach net $levels {
        if {[input_count $net] >= $max_fanout} {
          continue
        }
        reconnect $iterm $net
        estimate_parasitics -placement
        lassign [spread $registers $clock func_slow] - mean -
        if {[dict exists $routed_arrivals [$net getName]]} {
          set driver [$net getFirstOutput]
          set tap [arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
          set mean [expr {$mean - ($tap - [dict get $routed_arrivals [$net getName]])}]
        }
        set gap [expr {abs($mean - [dict get $targets $clock])}]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $net $mean]
        }
      }
      if {$best eq ""} {
        error "eco: no tree level with room for [$inst getName]"
      }
      reconnect $iterm [lindex $best 1]
      lappend gate_lines [format "%s on %s, its %d registers foreseen at %.3f ns against a routed mean of %.3f" [$inst getName] \
        [[lindex $best 1] getName] [llength $registers] [lindex $best 2] [dict get $targets $clock]]
      continue
    }

    # a register: the nearest leaf with room, else a new leaf under the nearest parent with room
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
    set net [add_buffer [$leaf_master getName] [lindex $best 2] $point clkbuf_eco]
    reconnect $iterm $net
    lappend leaves $net
    incr new_leaves
  }
}
note "clock pins on leaves with room: $leaf_hangs, on new leaves: $new_leaves"
foreach line $gate_lines {
  note "clock gate $line"
}
step_done "clocks"

# scan: each new flop goes into the chain of its domain after the nearest flop, or before it where the nearest flop
# ends a chain and the new flop must not
# a flop whose data comes from a port, a tie or another domain is a synchronizer's first stage
proc may_end_chain {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[regexp {tie} [[$source getMaster] getName]]} {
      return 0
    }
    if {[is_flop $source]} {
      return [expr {[clock_port [$source findITerm CLK]] eq $domain}]
    }
    if {![regexp {_(buf|inv)_} [[$source getMaster] getName]]} {
      return 1
    }
    set net [[$source findITerm A] getNet]
  }
  return 1
}

set members [dict create]
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![dict exists $new_set $inst]} {
    dict lappend members [clock_port [$inst findITerm CLK]] [list [center $inst] $inst]
  }
}
set stitched 0
foreach inst [lsort -command {apply {{a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
  }}} $new_flops] {
  set domain [clock_port [$inst findITerm CLK]]
  if {![dict exists $members $domain]} {
    error "eco: [$inst getName] is clocked from '$domain', which owns no chain"
  }
  set point [center $inst]
  set best ""
  foreach member [dict get $members $domain] {
    set gap [distance $point [lindex $member 0]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap [lindex $member 1]]
    }
  }
  set neighbour [lindex $best 1]
  set hop [scan_hop $neighbour]
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]__scan_q"]
    [$inst findITerm Q] connect $output
  }
  if {[lindex $hop 0] eq "BTERM" && ![may_end_chain $inst $domain]} {
    set scan_pin [$neighbour findITerm SCD]
    [$inst findITerm SCD] connect [$scan_pin getNet]
    reconnect $scan_pin $output
  } else {
    [$inst findITerm SCD] connect [[$neighbour findITerm Q] getNet]
    move_hop $hop $output
  }
  dict lappend members $domain [list $point $inst]
  incr stitched
}

# every chain traced from its scan_in port, and the stitch report written again
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list PORT [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list FLOP $inst]
      } elseif {[passes_on $inst] && [cell_output $inst] ne "NULL" && [[cell_output $inst] getNet] ne "NULL"} {
        lappend pending [[cell_output $inst] getNet]
      }
    }
  }
  return $found
}

set report [open $build/reports/scan_chains.txt w]
dict for {chain domain} $chain_domains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set chain_members {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "eco: chain $chain goes on to [llength $loads] places after [llength $chain_members] flops"
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "PORT"} {
      break
    }
    lappend chain_members $target
    set net [[$target findITerm Q] getNet]
  }
  set line [format "chain %d  %-8s %5d flops  from %s  to %s" $chain $domain [llength $chain_members] \
    [[lindex $chain_members 0] getName] [[lindex $chain_members end] getName]]
  puts "eco: $line"
  puts $report $line
}
close $report
note "new flops stitched: $stitched"

# nets left without pins
set emptied 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
step_done "scan"

legalize
global_connect
check_supply_pins
note "cells of the release moved by legalizing: [moved_count]"
step_done "legalize"

# timing of the changed cone
set cone_pins {}
foreach entry [dict get $edits endpoint] {
  lassign $entry inst_name pin
  if {[$block findInst $inst_name] ne "NULL"} {
    lappend cone_pins [get_pins "$inst_name/$pin"]
  }
}
foreach inst $new_flops {
  lappend cone_pins [get_pins "[$inst getName]/SCD"]
}

proc report_cone {label} {
  global cone_pins
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set values {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -to $cone_pins -sort_by_slack] 0]
      lappend values [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    }
    note [format "cone %-28s %-11s worst setup slack %8s ns  worst hold slack %8s ns" $label $scene {*}$values]
  }
}

estimate_parasitics -placement
report_cone "after placement"
report_scenes "after placement" $report_file
report_trees "after placement" $report_file

# repairs on what changed, every cell of the release kept as it is
set kept_flags [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set kept_flags $inst [$inst isDoNotTouch]
    $inst setDoNotTouch 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_design
repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {inst flag} $kept_flags {
  $inst setDoNotTouch $flag
}
legalize
global_connect
check_supply_pins
estimate_parasitics -placement
report_cone "after repair"
note "cells of the release moved by the repairs: [moved_count]"
step_done "repair"

# new routes for every net whose pins changed or moved
proc changed_nets {} {
  global block start_nets
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

set rerouted [dict create]
proc unroute {nets} {
  global rerouted
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
  }
}

unroute [changed_nets]
global_route -end_incremental
estimate_parasitics -global_routing
report_cone "on global routes"
step_done "global route"

# antennas on the new global routes
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
global_route -start_incremental
set diodes [repair_antennas sg13g2_antennanp -ratio_margin 20]
legalize
global_connect
check_supply_pins
set touched {}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [net_pins $net])} {
    lappend touched $net
  }
}
unroute $touched
global_route -end_incremental
note "antenna violations on the global routes: [check_antennas], diodes added: $diodes"
step_done "antennas"

detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
set channel [open $build/reports/eco_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
note "router violations: $violations"
note "cells of the release moved by routing: [moved_count]"
note "antenna violations after routing: [check_antennas -report_file $build/reports/antennas.txt]"
step_done "detailed route"

# fill, supplies
filler_placement $fill_cells
global_connect
check_placement
check_supply_pins

# figures against the start
set added 0
set removed_count 0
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
    incr removed_count
  }
}
set still [llength [lmap name [dict keys $rerouted] { expr {[$block findNet $name] ne "NULL" ? 1 : [continue]} }]]
note [format "cells added %d, removed %d, resized %d, moved %d; nets rerouted %d" $added $removed_count $resized \
  $moved $still]

# outputs as the finish stage writes them
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_*} $build/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_cone "routed, extracted"
report_scenes "routed, extracted" $report_file
report_trees "routed, extracted" $report_file
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -scenes $scene -path_delay min_max -to $cone_pins -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $build/reports/eco_paths.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.txt
step_done "write and extract"
note "wall time [expr {[clock seconds] - $started}] s"
