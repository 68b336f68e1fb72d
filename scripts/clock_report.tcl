set report_modes func
source scripts/open_timed.tcl

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "clock: FAIL $text"
}

# the arrival of the clock's rising edge at a pin, midway between early and late, so without the derates
proc arrival {clock scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 5 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] [lindex $sorted end] $mean [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

set clocks {core_clk pix_clk tx_clk}
set window {core_clk {2.4 3.0} pix_clk {1.6 2.2} tx_clk {1.6 2.2}}
set skew_limit {core_clk 0.6 pix_clk 0.5 tx_clk 0.5}
set ratio_spread 0.10

puts "clock: wires $wires, [file tail $design]"
puts [format "clock: %-9s %-6s %-9s %6s %8s %8s %8s %8s" clock corner sinks count min max mean skew]

set figures [dict create]
set mean_latency [dict create]
foreach clock $clocks {
  set registers {}
  set macro_pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
      lappend macro_pins $pin
    } elseif {![get_property $inst is_clock_gate]} {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    fail "$clock reaches no register"
    continue
  }

  foreach corner $corners {
    foreach kind {registers macros} pins [list $registers $macro_pins] {
      if {![llength $pins]} {
        continue
      }
      set values {}
      set missing {}
      foreach pin $pins {
        set value [arrival $clock func_$corner $pin]
        if {$value eq ""} {
          lappend missing [get_full_name $pin]
        } else {
          lappend values $value
        }
      }
      if {[llength $missing]} {
        fail "$clock has no arrival at [llength $missing] $kind pins at the $corner corner, such as [lindex $missing 0]"
        continue
      }
      lassign [summary $values] low high mean spread
      dict set figures $clock $corner $kind [list $low $high $mean $spread]
      puts [format "clock: %-9s %-6s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $kind [llength $values] \
        $low $high $mean $spread]
    }

    if {![dict exists $figures $clock $corner registers]} {
      continue
    }
    lassign [dict get $figures $clock $corner registers] low high mean spread
    dict set mean_latency $clock $corner $mean

    # skew at both corners, among the registers and with the macros, which are tapped early on purpose
    set limit [dict get $skew_limit $clock]
    set spans [list registers $spread]
    if {[dict exists $figures $clock $corner macros]} {
      lassign [dict get $figures $clock $corner macros] macro_low macro_high
      lappend spans "registers and macros" [expr {max($high, $macro_high) - min($low, $macro_low)}]
    }
    foreach {kind span} $spans {
      if {$span > $limit} {
        fail [format "%s skew at the %s corner among %s %.3f ns, over %.1f ns" $clock $corner $kind $span $limit]
      }
    }

    # insertion window at the slow corner alone
    if {$corner eq "slow"} {
      lassign [dict get $window $clock] floor ceiling
      if {$low < $floor || $high > $ceiling} {
        fail [format "%s insertion delay at the slow corner %.3f to %.3f ns, outside %.1f to %.1f ns" $clock $low \
          $high $floor $ceiling]
      }
    }
  }
}

# the three trees scale alike from the slow to the fast corner
set ratios {}
foreach clock $clocks {
  if {[dict exists $mean_latency $clock slow] && [dict exists $mean_latency $clock fast]} {
    set ratio [expr {[dict get $mean_latency $clock fast] / [dict get $mean_latency $clock slow]}]
    dict set ratios $clock $ratio
    puts [format "clock: %-9s mean latency fast over slow %.3f" $clock $ratio]
  } else {
    fail "$clock has no mean latency at both corners"
  }
}
if {[dict size $ratios] == [llength $clocks]} {
  set values [dict values $ratios]
  set spread [expr {[tcl::mathfunc::max {*}$values] / [tcl::mathfunc::min {*}$values] - 1.0}]
  if {$spread > $ratio_spread} {
    fail [format "the fast-to-slow latency ratios differ by %.1f%%, over %.0f%%" [expr {100 * $spread}] \
      [expr {100 * $ratio_spread}]]
  } else {
    puts [format "clock: fast-to-slow latency ratios agree within %.1f%%" [expr {100 * $spread}]]
  }
}

# no window is set at the fast corner, so its latencies stay an open item
foreach clock $clocks {
  if {[dict exists $mean_latency $clock fast]} {
    lassign [dict get $figures $clock fast registers] low high mean
    puts [format "clock: open item: %s insertion delay at the fast corner %.3f to %.3f ns, mean %.3f ns" $clock \
      $low $high $mean]
  }
}

if {[llength $failures]} {
  puts "clock: [llength $failures] checks failed"
  exit 1
}
puts "clock: every window, skew and ratio check passed"
