source flow/setup.tcl
open_stage 4_global_place

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the pin through which each cell passes a clock on, in functional mode
proc clock_input {inst} {
  foreach pin {CLK A0 A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a flop, traced back through buffers, clock gates and the clock multiplexers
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
    set iterm [clock_input [$driver getInst]]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# the cell behind a net, seen through buffers and inverters
proc source_inst {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return PORT
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# scan flops by clock domain
set domain_chains {core_clk {0 1 2 3 4 5} pix_clk {6} tx_clk {7}}
set flops [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domain_chains $port]} {
    error "scan: [$inst getName] is clocked from '$port', which owns no chain"
  }
  dict lappend flops $port $inst
  dict set domain_of $inst $port
}

# a synchronizer's first stage takes its data from another domain, a tie or a port, and it must not end a chain,
# because the scan output would then load the crossing
proc may_end_chain {inst} {
  global domain_of
  set source [source_inst [[$inst findITerm D] getNet]]
  if {$source eq "PORT" || $source eq "NULL"} {
    return 0
  }
  if {[regexp {tie} [[$source getMaster] getName]]} {
    return 0
  }
  if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
    return 0
  }
  return 1
}

# order by location, in bands across the core with x running back and forth, then cut into equal chains
set band [expr {60 * $dbu}]
proc serpentine {insts} {
  global band
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

set report [open $build/reports/scan_chains.txt w]
dict for {domain chains} $domain_chains {
  set ordered [serpentine [dict get $flops $domain]]
  set count [llength $chains]
  set total [llength $ordered]
  foreach chain $chains index [lsearch -all $chains *] {
    set first [expr {$total * $index / $count}]
    set last [expr {$total * ($index + 1) / $count - 1}]
    set members [lrange $ordered $first $last]

    # move the last flop that may end a chain to the end
    for {set tail [expr {[llength $members] - 1}]} {$tail >= 0} {incr tail -1} {
      if {[may_end_chain [lindex $members $tail]]} {
        break
      }
    }
    if {$tail < 0} {
      error "scan: chain $chain has no flop that may end it"
    }
    set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]

    # scan_in, then each flop's output into the next flop's scan data, then scan_out
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
        $output connect $previous
      }
    }

    # the tie that held scan_out low goes with its buffers, and the port joins the last flop's output
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$out_bterm getNet]
    $out_bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1
           && [$net getFirstOutput] ne "NULL"} {
      set inst [[$net getFirstOutput] getInst]
      set input [$inst findITerm A]
      set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $upstream
    }
    $out_bterm connect $previous

    set line [format "chain %d  %-8s %5d flops  from %s  to %s" $chain $domain [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
    puts "scan: $line"
    puts $report $line
  }
}
close $report

save_stage 5_scan_stitch
