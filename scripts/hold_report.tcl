set report_modes {func shift}
source scripts/open_timed.tcl

set target_share 8.0
set causes {boundary macro ordinary}
set cause_names {boundary "domain boundaries and scan" macro "macro pins" ordinary "ordinary paths"}
set dbu [$block getDefUnits]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# standard-cell area, without fillers, decaps and antenna diodes
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# hold repair names its cells holdN, and each must be a buffer or a delay cell
set buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} {
    continue
  }
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    error "hold: [$inst getName] is a [[$inst getMaster] getName], not a buffer or delay cell"
  }
  lappend buffers $inst
}

# other repairs use delay cells too, under their own names, and these are counted apart
set other_delay_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dlygate} [[$inst getMaster] getName]] && ![regexp {^hold\d+$} [$inst getName]]} {
    incr other_delay_cells
  }
}

# the clock multiplexer or port at the root of the tree that clocks an instance
set tree_of_net [dict create]
proc clock_tree {inst} {
  global tree_of_net
  foreach pin {CLK A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      break
    }
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  set start [$net getName]
  if {[dict exists $tree_of_net $start]} {
    return [dict get $tree_of_net $start]
  }
  set tree ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set tree [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_mux2* $master]} {
      set tree [$cell getName]
      break
    }
    set next NULL
    foreach pin {A CLK} {
      if {[$cell findITerm $pin] ne "NULL"} {
        set next [[$cell findITerm $pin] getNet]
        break
      }
    }
    set net $next
  }
  dict set tree_of_net $start $tree
  return $tree
}

proc instance_of {pin} {
  global block
  if {[get_property $pin is_port]} {
    return NULL
  }
  $block findInst [get_full_name [get_property $pin instance]]
}

# cause of one hold path, from its endpoint and its two clock trees
proc path_cause {path} {
  set end_pin [get_property $path endpoint]
  set end [instance_of $end_pin]
  if {$end eq "NULL"} {
    return ordinary
  }
  if {[[$end getMaster] isBlock]} {
    return macro
  }
  if {[lindex [split [get_full_name $end_pin] /] end] in {SCD SCE}} {
    return boundary
  }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
    return boundary
  }
  set start [instance_of [get_property $path startpoint]]
  if {$start ne "NULL" && [clock_tree $start] ne [clock_tree $end]} {
    return boundary
  }
  return ordinary
}

# worst hold path through each buffer in each scene, with its slack and the buffer's own delay
set rank {macro 0 boundary 1 ordinary 2}
set on_path [dict create]
set cause_of [dict create]
set area_of [dict create]
set scenes [lmap scene [get_scenes] { get_name $scene }]
set unclassified {}
foreach inst $buffers {
  set name [$inst getName]
  set output [get_pins $name/X]
  set cause ""
  foreach scene $scenes {
    set paths [find_timing_paths -through $output -path_delay min -scenes $scene -group_path_count 20 \
      -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      set path_cause [path_cause $path]
      if {$cause eq "" || [dict get $rank $path_cause] < [dict get $rank $cause]} {
        set cause $path_cause
      }
    }
    if {![llength $paths]} {
      continue
    }
    set worst [lindex $paths 0]
    set arrivals [dict create]
    foreach point [get_property $worst points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    if {![dict exists $arrivals $name/A] || ![dict exists $arrivals $name/X]} {
      error "hold: the worst path through $name at $scene does not pass its input"
    }
    set delay [expr {[dict get $arrivals $name/X] - [dict get $arrivals $name/A]}]
    dict set on_path $scene $name [list [get_property $worst slack] $delay [get_full_name [get_property $worst endpoint]]]
  }
  if {$cause eq ""} {
    lappend unclassified $name
    continue
  }
  dict set cause_of $name $cause
  dict set area_of $name [master_area [$inst getMaster]]
}

# A buffer is needed at a scene when the worst hold path through it would miss without its delay. Buffers in series
# before one endpoint give up the endpoint's slack together, the shortest delays first, and the rest are needed.
set needed [dict create]
foreach scene $scenes {
  if {![dict exists $on_path $scene]} {
    continue
  }
  set by_endpoint [dict create]
  dict for {name entry} [dict get $on_path $scene] {
    lassign $entry slack delay endpoint
    dict lappend by_endpoint $endpoint [list $name $slack $delay]
  }
  dict for {endpoint members} $by_endpoint {
    set spare [tcl::mathfunc::min {*}[lmap member $members { lindex $member 1 }]]
    foreach member [lsort -real -index 2 $members] {
      lassign $member name slack delay
      if {$delay <= $spare} {
        set spare [expr {$spare - $delay}]
      } else {
        dict set needed [lindex [split $scene _] end] $name 1
      }
    }
  }
}

proc share {area} {
  global cell_area
  expr {100.0 * $area / $cell_area}
}

# count and area by cause, and in total, for a set of buffers
proc tally {names} {
  global causes cause_of area_of
  set sums [dict create total {0 0.0}]
  foreach cause $causes {
    dict set sums $cause {0 0.0}
  }
  foreach name $names {
    foreach key [list [dict get $cause_of $name] total] {
      lassign [dict get $sums $key] count area
      dict set sums $key [list [incr count] [expr {$area + [dict get $area_of $name]}]]
    }
  }
  return $sums
}

# one table, cause by corner: the buffers in the layout, those that each corner needs and those kept for margin alone
set columns [list "in the layout" [tally [dict keys $cause_of]]]
foreach corner $corners {
  set names [expr {[dict exists $needed $corner] ? [dict keys [dict get $needed $corner]] : {}}]
  lappend columns "needed at $corner" [tally $names]
}
set margin_only [lmap name [dict keys $cause_of] {
  if {[dict exists $needed slow $name] || [dict exists $needed fast $name]} continue
  set name
}]
lappend columns "margin alone" [tally $margin_only]

puts "hold: wires $wires, [file tail $design], standard-cell area [format %.1f $cell_area] um2"
puts "hold: a buffer is needed at a corner when the worst hold path through it, in either mode, would miss there\
  without its delay, and buffers in series before one endpoint spend its slack from the shortest delay up"
set header [format "hold: %-28s" ""]
set units [format "hold: %-28s" cause]
foreach {label sums} $columns {
  append header [format " | %-24s" $label]
  append units [format " | %5s %10s %7s" count "area um2" "share %"]
}
puts [string trimright $header]
puts $units
foreach cause [list {*}$causes total] {
  set line [format "hold: %-28s" [expr {$cause eq "total" ? "total" : [dict get $cause_names $cause]}]]
  foreach {label sums} $columns {
    lassign [dict get $sums $cause] count area
    append line [format " | %5d %10.1f %7.2f" $count $area [share $area]]
  }
  puts $line
}
set placed_area [lindex [dict get [lindex $columns 1] total] 1]
puts "hold: delay cells of other repairs, not counted: $other_delay_cells"

if {[info exists ::env(HOLD_LIST)]} {
  set list [open $::env(HOLD_LIST) w]
  puts $list [format "%-12s %-22s %-10s %-6s %-6s %s" buffer cell cause slow fast "worst endpoint"]
  foreach inst $buffers {
    set name [$inst getName]
    if {![dict exists $cause_of $name]} {
      continue
    }
    set endpoint ""
    foreach scene $scenes {
      if {[dict exists $on_path $scene $name]} {
        set endpoint [lindex [dict get $on_path $scene $name] 2]
        break
      }
    }
    puts $list [format "%-12s %-22s %-10s %-6s %-6s %s" $name [[$inst getMaster] getName] [dict get $cause_of $name] \
      [expr {[dict exists $needed slow $name] ? "needed" : "-"}] [expr {[dict exists $needed fast $name] ? "needed" : "-"}] \
      $endpoint]
  }
  close $list
}

set failed 0
if {[llength $unclassified]} {
  puts "hold: FAIL [llength $unclassified] hold buffers lie on no timed hold path, such as [lrange $unclassified 0 4]"
  set failed 1
}
if {[share $placed_area] >= $target_share} {
  puts [format "hold: FAIL hold buffers take %.2f%% of standard-cell area, the target is under %.0f%%" \
    [share $placed_area] $target_share]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "hold: hold buffers take %.2f%% of standard-cell area, under %.0f%%" [share $placed_area] $target_share]
