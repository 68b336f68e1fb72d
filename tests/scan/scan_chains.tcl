read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHAIN_DEF)

set block [ord::get_db_block]
set chain_count 8

# a buffer, delay cell or inverter passes the scan bit on, and an inverter flips it
proc pass_through {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
    return 0
  }
  if {[regexp {^sg13g2_inv_} $name]} {
    return 1
  }
  return ""
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# every scan data pin and scan_out port that a net reaches through buffers and inverters, with the inversion on the way
proc scan_loads {net inverted} {
  set found {}
  set pending [list [list $net $inverted]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list PORT [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list FLOP $inst $inverted]
        continue
      }
      set flips [pass_through $inst]
      if {$flips eq ""} {
        continue
      }
      set output [single_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {$inverted ^ $flips}]]
      }
    }
  }
  return $found
}

proc verilog_name {name} {
  return [string map {\\ ""} $name]
}

# the stitch report gives each chain's length and its first and last flops
set expected [dict create]
set report [open $::env(CHAIN_REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {^chain (\d+)\s+(\S+)\s+(\d+) flops\s+from (\S+)\s+to (\S+)} $line -> chain domain length first last]} {
    dict set expected $chain [list $domain $length [verilog_name $first] [verilog_name $last]]
  }
}
close $report
if {[dict size $expected] != $chain_count} {
  error "chains: the stitch report names [dict size $expected] chains, not $chain_count"
}

# each chain from its scan_in port to its scan_out port
set chains {}
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    error "chains: scan_in\[$chain\] drives nothing"
  }
  set net [$input getNet]
  set inverted 0
  set members {}
  while 1 {
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      set names [lmap load $loads { lindex $load 1 }]
      error "chains: chain $chain goes on to [llength $loads] places after [llength $members] flops: $names"
    }
    lassign [lindex $loads 0] kind target inverted
    if {$kind eq "PORT"} {
      if {$target ne "scan_out\[$chain\]"} {
        error "chains: chain $chain ends at $target"
      }
      break
    }
    if {[dict exists $on_chain $target]} {
      error "chains: [$target getName] is on chain [dict get $on_chain $target] and again on chain $chain"
    }
    dict set on_chain $target $chain
    lappend members [list [verilog_name [$target getName]] $inverted]
    set net [[$target findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "chains: [$target getName] on chain $chain has no output net"
    }
  }

  lassign [dict get $expected $chain] domain length first last
  if {[llength $members] != $length || [lindex $members 0 0] ne $first || [lindex $members end 0] ne $last} {
    error "chains: chain $chain holds [llength $members] flops from [lindex $members 0 0] to [lindex $members end 0]\
      where the stitch report gives $length from $first to $last"
  }
  lappend chains [list $domain $members $inverted]
  puts [format "chains: chain %d  %-8s %5d flops, traced as stitched" $chain $domain [llength $members]]
}

# every scan flop is on a chain
set loose {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $on_chain $inst]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  error "chains: [llength $loose] scan flops are on no chain, such as [lrange $loose 0 4]"
}

# lengths, inversions and the flop outputs in chain order, for the testbench
set longest 0
foreach entry $chains {
  set longest [expr {max($longest, [llength [lindex $entry 1]])}]
}
set out [open $::env(CHAIN_INCLUDE) w]
puts $out "localparam int CHAIN_COUNT = $chain_count;"
puts $out "localparam int LONGEST_CHAIN = $longest;"
puts $out "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join [lmap entry $chains { llength [lindex $entry 1] }] {, }]};"
puts $out "localparam bit OUTPUT_INVERTED \[CHAIN_COUNT\] = '{[join [lmap entry $chains { lindex $entry 2 }] {, }]};"
puts $out "bit \[LONGEST_CHAIN-1:0\] flop_inverted \[CHAIN_COUNT\];"
puts $out "wire \[LONGEST_CHAIN-1:0\] flop_state \[CHAIN_COUNT\];"
puts $out "initial begin"
foreach entry $chains chain [lsearch -all $chains *] {
  foreach member [lindex $entry 1] position [lsearch -all [lindex $entry 1] *] {
    if {[lindex $member 1]} {
      puts $out "  flop_inverted\[$chain\]\[$position\] = 1'b1;"
    }
  }
}
puts $out "end"
foreach entry $chains chain [lsearch -all $chains *] {
  foreach member [lindex $entry 1] position [lsearch -all [lindex $entry 1] *] {
    puts $out "assign flop_state\[$chain\]\[$position\] = dut.\\[lindex $member 0] .Q;"
  }
}
close $out

# the scan definition of the hand-off views, if asked for: each chain in shift order as traced here
if {[info exists ::env(CHAIN_LIST)]} {
  set out [open $::env(CHAIN_LIST) w]
  puts $out "# $::env(DESIGN_TOP) scan chains, traced in [file tail $::env(CHAIN_DEF)] from each scan_in port to its scan_out port"
  puts $out "# shift mode: test_mode = 1, scan_en = 1, scan_clk clocks every chain on its rising edge;"
  puts $out "# the bit at scan_in\[N\] enters position 0 of chain N, and the last position drives scan_out\[N\]."
  puts $out "# chain lines: chain, scan_in, scan_out, functional clock domain, length,"
  puts $out "# and 1 where a bit leaves scan_out inverted against how it entered scan_in"
  puts $out "# flop lines: position, instance, and 1 where the flop holds the bit inverted against scan_in"
  foreach entry $chains chain [lsearch -all $chains *] {
    lassign $entry domain members inverted
    puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] $domain [llength $members] $inverted"
    foreach member $members position [lsearch -all $members *] {
      puts $out "  $position [lindex $member 0] [lindex $member 1]"
    }
  }
  close $out
}
puts "chains: [dict size $on_chain] flops on $chain_count chains"
