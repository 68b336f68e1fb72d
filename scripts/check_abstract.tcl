set top $::env(DESIGN_TOP)
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer TopMetal1
set free_layer TopMetal2
# pin sides of the floorplan check
set planned_sides {pix_ west spot_ east tx_ east core_ north scan_ south test_mode south}
set failures 0

proc report {name good detail} {
  global failures
  puts "abstract: [expr {$good ? "PASS" : "FAIL"}] $name: $detail"
  if {!$good} {
    incr failures
  }
}

proc side {box width height} {
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  return [lindex [lsort -real -index 1 -stride 2 $distances] 0]
}

# a fresh layout session: the technology, then the abstract as a library cell
read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "abstract: FAIL $::env(ABSTRACT_LEF) holds no macro $top"
  exit 1
}
report class [expr {[$master getType] eq "BLOCK"}] "macro $top of class [$master getType]"

set pins [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set pins [$mterm getName] [list [$mterm getSigType] [lsort $shapes]]
}
set obstruction_layers {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} {
    lappend obstruction_layers [[$box getTechLayer] getName]
  }
}
set obstruction_layers [lsort -unique $obstruction_layers]
report "free layer" [expr {$free_layer ni $obstruction_layers}] "obstructions on [join $obstruction_layers {, }]"

# the routed block's own pins
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
report size [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
  "[expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, the die is\
  [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um"

set moved {}
set missing {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
        [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  if {![dict exists $pins $name]} {
    lappend missing $name
  } elseif {[lsort $shapes] ne [lindex [dict get $pins $name] 1]} {
    lappend moved $name
  }
}
set extra {}
foreach name [dict keys $pins] {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend extra $name
  }
}
set problems {}
foreach {label names} [list moved $moved missing $missing "not in the block" $extra] {
  if {[llength $names]} {
    lappend problems "$label: [lrange $names 0 4]"
  }
}
report "pin shapes" [expr {![llength $problems]}] [join [list "[dict size $pins] pins against the routed block's\
  layers and rectangles" {*}$problems] "; "]

# sides and layers
set wrong_side {}
set wrong_layer {}
set unassigned {}
dict for {name entry} $pins {
  lassign $entry type shapes
  set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
  if {$type in {POWER GROUND}} {
    if {$layers ne [list $supply_layer]} {
      lappend wrong_layer "$name on $layers"
    }
    continue
  }
  foreach layer $layers {
    if {$layer ni $signal_layers} {
      lappend wrong_layer "$name on $layer"
    }
  }
  set planned ""
  dict for {prefix edge} $planned_sides {
    if {[string match $prefix* $name]} {
      set planned $edge
      break
    }
  }
  if {$planned eq ""} {
    lappend unassigned $name
    continue
  }
  foreach shape $shapes {
    if {[side [lrange $shape 1 4] $width $height] ne $planned} {
      lappend wrong_side "$name off the $planned edge"
      break
    }
  }
}
set problems [lrange $wrong_side 0 4]
if {[llength $unassigned]} {
  lappend problems "no planned edge: [lrange $unassigned 0 4]"
}
report "pin sides" [expr {![llength $problems]}] [join [list "signal pins on their planned edges" {*}$problems] "; "]
report "pin layers" [expr {![llength $wrong_layer]}] [join [list "signals on [lindex $signal_layers 0] to\
  [lindex $signal_layers end], supplies on $supply_layer" {*}[lrange $wrong_layer 0 4]] "; "]

if {$failures} {
  puts "abstract: FAIL $failures items failed"
  exit 1
}
puts "abstract: PASS [file tail $::env(ABSTRACT_LEF)] against [file tail $::env(ROUTED_DEF)]"
