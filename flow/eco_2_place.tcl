source flow/eco.tcl
open_report 2_place
open_eco eco_1_edit
read_start
set edits [read_edit]

set new_cells {}
set new_flops {}
foreach inst [$block getInsts] {
  if {[is_new $inst]} {
    lappend new_cells $inst
    if {[is_flop $inst]} {
      lappend new_flops $inst
    }
  }
}
step_done "read"

# global placement of the new cells alone
# The placer takes LOCKED cells as fixed and counts their area in each bin, so the new cells fill the room left
# between the cells of the release up to the target density of the release's own placement.
set kept [keep_release]
global_placement -incremental -density 0.60
release_kept $kept
note "cells of the release moved by global placement: [moved_count]"
step_done "global placement"

# buffered copies: the nearest one whose driver has room, else the least loaded
foreach entry [dict get $edits connect] {
  set nets [lassign $entry inst_name pin]
  if {[llength $nets] == 1} {
    continue
  }
  set iterm [[find_inst $inst_name] findITerm $pin]
  set point [center [$iterm getInst]]
  set best ""
  foreach name $nets {
    set net [find_net $name]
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
    error "eco: no driven net for $inst_name/$pin"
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

# Scan enable of the new flops: groups of at most 16 flops within 80 um get a buffer of their own at their middle,
# fed from the nearest scan_en net of the release. In R19 the new flops on the release's nets put 56 scan enable
# pins at slews of up to 3.0 ns, against the library's 2.5 ns, and the release's drivers are not repaired.
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![is_new $inst]} {
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL"} {
      dict set enable_nets $net 1
    }
  }
}
set enable_nets [dict keys $enable_nets]

proc enable_groups {items} {
  global dbu
  set xs [lmap item $items { lindex $item 1 0 }]
  set ys [lmap item $items { lindex $item 1 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || ([llength $items] <= 16 && $width + $height <= 80 * $dbu)} {
    return [list $items]
  }
  set sorted [lsort -real -index [list 1 [expr {$width >= $height ? 0 : 1}]] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [enable_groups [lrange $sorted 0 $half-1]] [enable_groups [lrange $sorted $half end]]
}

set enable_buffers 0
if {[llength $new_flops]} {
  foreach group [enable_groups [lmap inst $new_flops { list $inst [center $inst] }]] {
    set xs [lmap item $group { lindex $item 1 0 }]
    set ys [lmap item $group { lindex $item 1 1 }]
    set point [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    set best ""
    foreach net $enable_nets {
      set cost [distance $point [driver_point $net]]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net]
      }
    }
    set name eco_scan_enable_$enable_buffers
    incr enable_buffers
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect [lindex $best 1]
    [$buffer findITerm X] connect $net
    lassign $point x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    foreach item $group {
      [[lindex $item 0] findITerm SCE] connect $net
    }
  }
}
note "scan enable buffers for the new flops: $enable_buffers"
note [format "new cells placed: %d, %d of them flops, %d new tie cells" [llength $new_cells] [llength $new_flops] \
  $new_ties]
step_done "connect"

# scan: each new flop goes into the chain of its domain after the nearest flop, or before it where the nearest flop
# ends a chain and the new flop must not
# The domain of a flop is the functional clock port that its clock source in the edit comes from, since the new
# flops are not on their trees yet.
proc source_port {source_name source_pin} {
  global block
  if {$source_name eq "PORT"} {
    return $source_pin
  }
  set inst [find_inst $source_name]
  foreach pin {CLK A0 A} {
    if {[$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
      return [clock_port [$inst findITerm $pin]]
    }
  }
  return ""
}

# clock sources of the edit, resolved through new gates to the port
set clock_sources [dict create]
foreach entry [dict get $edits clock] {
  lassign $entry inst_name pin source_name source_pin
  dict set clock_sources $inst_name [list $source_name $source_pin]
}
proc domain_of {inst_name} {
  global clock_sources
  for {set depth 0} {$depth < 8} {incr depth} {
    if {![dict exists $clock_sources $inst_name]} {
      error "eco: $inst_name has no clock in the edit"
    }
    lassign [dict get $clock_sources $inst_name] source_name source_pin
    set port [source_port $source_name $source_pin]
    if {$port ne ""} {
      return $port
    }
    set inst_name $source_name
  }
  error "eco: no clock port behind $inst_name"
}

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
      if {[is_new $source]} {
        return [expr {[domain_of [$source getName]] eq $domain}]
      }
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
  if {[is_flop $inst] && ![is_new $inst]} {
    dict lappend members [clock_port [$inst findITerm CLK]] [list [center $inst] $inst]
  }
}
set stitched 0
foreach inst [lsort -command {apply {{a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
  }}} $new_flops] {
  set domain [domain_of [$inst getName]]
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

set chain_domains [dict create]
set channel [open [file dirname $::env(ECO_START)]/reports/scan_chains.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+)\s+(\S+)} $line -> chain domain]} {
    dict set chain_domains $chain $domain
  }
}
close $channel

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
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
step_done "scan"

legalize
global_connect
check_supply_pins
note "cells of the release moved by legalizing: [moved_count]"
step_done "legalize"

save_eco eco_2_place
stage_done "place"
