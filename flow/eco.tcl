source flow/setup.tcl
source flow/scenes.tcl
source flow/ties.tcl
set ::clock_tree_built 1

set max_fanout 8
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set start_file $build/eco_start.txt

# each stage writes a report of its own, which the make recipe joins into eco.txt
proc open_report {stage} {
  global build stage_report stage_start step_start
  set stage_report $build/reports/eco_$stage.txt
  file delete $stage_report
  set stage_start [clock seconds]
  set step_start $stage_start
}

proc note {line} {
  puts "eco: $line"
  set channel [open $::stage_report a]
  puts $channel $line
  close $channel
}

proc step_done {name} {
  global step_start
  set channel [open /proc/self/status]
  regexp {VmHWM:\s+(\d+) kB} [read $channel] -> peak
  close $channel
  note [format "step %-28s %5d s, peak memory %.1f GB" $name [expr {[clock seconds] - $step_start}] \
    [expr {$peak / 1048576.0}]]
  set step_start [clock seconds]
}

proc stage_done {name} {
  note [format "stage %-27s %5d s" $name [expr {[clock seconds] - $::stage_start}]]
}

# a stage's database, with the routing layers and the wire values of the kit
proc open_eco {name} {
  global build platform signal_layers block db dbu
  read_db $build/$name.odb
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
}

proc save_eco {name} {
  global build
  write_db $build/$name.odb
}

# both modes at both corners, as the sign-off times them
proc time_all_scenes {} {
  foreach mode {func shift} {
    add_mode $mode
  }
  set_mode func
  macro_hold_margin {func shift}
}

# the release as it was read: every cell's master and place, every net's pins
proc pin_names {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc write_start {} {
  global block start_file
  set channel [open $start_file.new w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_fill_* $master]} {
      puts $channel [list cell [$inst getName] $master [$inst getLocation]]
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      puts $channel [list net [$net getName] [pin_names $net]]
    }
  }
  close $channel
  file rename -force $start_file.new $start_file
}

proc read_start {} {
  global start_file start_cells start_nets
  set start_cells [dict create]
  set start_nets [dict create]
  set channel [open $start_file]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "cell"} {
      dict set start_cells [lindex $line 1] [lrange $line 2 3]
    } else {
      dict set start_nets [lindex $line 1] [lindex $line 2]
    }
  }
  close $channel
}

proc is_new {inst} {
  expr {![dict exists $::start_cells [$inst getName]]}
}

# the edit: one list of entries for each kind of line
proc read_edit {} {
  set edits [dict create]
  foreach kind {remove cell net connect tie port clock endpoint} {
    dict set edits $kind {}
  }
  set channel [open $::env(ECO_EDIT)]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    dict lappend edits [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $edits
}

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
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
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

# Legal places for new and resized cells. Every other cell is LOCKED around the legalizer and PLACED again after
# it, so that only those move.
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

# cells of the release that are no longer where they were, or have another master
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

proc resized_count {} {
  global block start_cells
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
      incr count
    }
  }
  return $count
}

# Keeps every cell of the release from the repairs: dont_touch, and LOCKED where it was PLACED. Returns what
# release_kept needs to undo it.
proc keep_release {} {
  global block start_cells
  set kept {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      continue
    }
    set status [$inst getPlacementStatus]
    lappend kept [list $inst [$inst isDoNotTouch] $status]
    $inst setDoNotTouch 1
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  return $kept
}

# keep_release and the new clock cells with it, which the repairs leave to the clock stage
proc keep_release_and_clocks {} {
  global block
  set kept [keep_release]
  foreach inst [$block getInsts] {
    if {[is_new $inst] && [regexp {^clk(buf|dly)_eco_|_gate\.u_cell$} [$inst getName]]} {
      lappend kept [list $inst [$inst isDoNotTouch] [$inst getPlacementStatus]]
      $inst setDoNotTouch 1
    }
  }
  return $kept
}

proc release_kept {kept} {
  foreach entry $kept {
    lassign $entry inst flag status
    $inst setDoNotTouch $flag
    $inst setPlacementStatus $status
  }
}

# the changed cone: the edit's endpoints and the scan inputs of the new flops
proc cone_pins {edits} {
  global block
  set pins {}
  foreach entry [dict get $edits endpoint] {
    lassign $entry inst_name pin
    if {[$block findInst $inst_name] ne "NULL"} {
      lappend pins [get_pins "$inst_name/$pin"]
    }
  }
  foreach inst [$block getInsts] {
    if {[is_flop $inst] && [is_new $inst]} {
      lappend pins [get_pins "[$inst getName]/SCD"]
    }
  }
  return $pins
}

proc report_cone {label pins} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set values {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -to $pins -sort_by_slack] 0]
      lappend values [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    }
    note [format "cone %-28s %-11s worst setup slack %8s ns  worst hold slack %8s ns" $label $scene {*}$values]
  }
}

# nets whose pins changed since the release, or that touch a new, moved or resized cell
proc changed_nets {} {
  global block start_nets start_cells
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [pin_names $net]} {
      lappend changed $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $start_cells $inst_name]
          || [dict get $start_cells $inst_name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $net
        break
      }
    }
  }
  return $changed
}

# Wires of the given nets are taken off, and each net is marked for the incremental global route by taking one
# pin off and on again, because the router only follows edits made within its session.
proc unroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      reconnect $iterm $net
    }
  }
}

# routing capacity as in the route stage
proc routing_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.2
  set_global_routing_layer_adjustment Metal3 0.2
  set_global_routing_layer_adjustment Metal4 0.0
  set_global_routing_layer_adjustment Metal5 0.05
}

# the functional clock port behind a clock pin, through buffers, clock gates and the clock multiplexers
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
