set slow_views [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_views [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macros {
  lappend slow_views $sram/lib/${macro}_slow_1p08V_125C.lib
  lappend fast_views $sram/lib/${macro}_fast_1p32V_m55C.lib
}
foreach view $fast_views {
  read_liberty $view
}

# A mode gets its scenes before its SDC is read, because the port delays refer to the mean clock arrival, which
# the SDC can only measure in a mode that is timed.
proc add_mode {mode} {
  global slow_views fast_views
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_views
  define_scene ${mode}_fast -mode $mode -liberty $fast_views
  read_sdc -mode $mode constraints/$mode.sdc
}

proc open_scenes {name modes} {
  global build platform signal_layers
  read_db $build/$name.odb
  foreach mode $modes {
    add_mode $mode
  }
  set_mode [lindex $modes 0]
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers
}

# The SRAM data and address pins get 0.1 ns of hold margin in place of the 0.03 ns elsewhere, as extra hold
# uncertainty at the SRAM clock pins, because their hold times of up to 1 ns depend on the input slew that routing
# changes.
set hold_margin 0.03
set macro_hold_margin 0.10
proc macro_hold_margin {modes} {
  global hold_margin macro_hold_margin
  set clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match *_CLK [[$iterm getMTerm] getName]]
          && ![string match *BIST* [[$iterm getMTerm] getName]]} {
        lappend clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  foreach mode $modes {
    set_mode $mode
    set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin - $hold_margin}] $clock_pins
  }
  set_mode [lindex $modes 0]
}

# worst slack, TNS and failing endpoints of each scene, late and early
proc report_scenes {label file} {
  set report [open $file a]
  puts $report "\n$label"
  foreach scene [get_scenes] {
    set name [get_name $scene]
    foreach {side delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths -scenes $name -path_delay $delay -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set total 0.0
      set paths [find_timing_paths -scenes $name -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0]
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      set line [format "%-11s %-5s worst slack %8.3f ns  TNS %10.3f ns  failing endpoints %6d" $name $side $worst \
        $total [llength $paths]]
      puts "timing: $label $line"
      puts $report $line
    }
  }
  close $report
}

# nominal latency of a clock pin in a scene, midway between early and late arrival
proc latency {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 5 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# register clock pins of a clock, without clock gates and macros
proc register_pins {clock} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[$master isBlock] || [string match *lgcp* [$master getName]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# least, mean and largest latency of the pins
proc spread {pins clock scene} {
  set values {}
  foreach pin $pins {
    set value [latency $pin $clock $scene]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    error "no latency of $clock found in $scene"
  }
  set values [lsort -real $values]
  list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]
}

# insertion delay and skew of each functional tree at both corners, and of the same registers on scan_clk
proc report_trees {label file} {
  set_mode func
  set trees {}
  foreach clock [get_clocks *] {
    dict set trees [get_name $clock] [register_pins [get_name $clock]]
  }
  set lines [list "" $label [format "%-8s %-11s %-8s %8s %8s %8s %8s" tree scene clock min mean max skew]]
  foreach {mode source} {func "" shift scan_clk} {
    foreach corner {slow fast} {
      dict for {clock pins} $trees {
        set measured [expr {$source eq "" ? $clock : $source}]
        lassign [spread $pins $measured ${mode}_$corner] low mean high
        lappend lines [format "%-8s %-11s %-8s %8.3f %8.3f %8.3f %8.3f" $clock ${mode}_$corner $measured $low $mean \
          $high [expr {$high - $low}]]
      }
    }
  }
  set channel [open $file a]
  foreach line $lines {
    puts "clocks: $line"
    puts $channel $line
  }
  close $channel
}

# count and area of the cells that a step added
proc cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc added_cells {before} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDefUnits])}]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      set master [$inst getMaster]
      incr count
      set area [expr {$area + [$master getWidth] / $unit * [$master getHeight] / $unit}]
    }
  }
  list $count $area
}

proc standard_cell_area {} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDefUnits])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]]} {
      set area [expr {$area + [$master getWidth] / $unit * [$master getHeight] / $unit}]
    }
  }
  return $area
}
