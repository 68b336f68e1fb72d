source flow/setup.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# shared tie cells, each taking a run of the tied pins in name order, so that it holds bits of one register until
# placement regroups the pins by location
source flow/ties.tcl
set synthesized {}
foreach inst [$block getInsts] {
  if {[dict exists $tie_names [[$inst getMaster] getName]]} {
    lappend synthesized $inst
  }
}
foreach inst $synthesized {
  set master [$inst getMaster]
  set output [$inst getFirstOutput]
  set pin [[$output getMTerm] getName]
  set net [$output getNet]
  if {[llength [$net getBTerms]]} {
    error "floorplan: [$inst getName] drives a port"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set loads [lmap load [lsort -dictionary -index 0 $loads] { lindex $load 1 }]
  for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
    add_tie $master $pin [lrange $loads $first [expr {$first + $tie_fanout - 1}]]
  }
}

# areas from the netlist, flops counted as their scan twins, also by unit
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flop_count
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]} {
    dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area}]
  }
}

# die and core
set utilization 0.53
set aspect 1.6
foreach lib [$db getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# the rows start on the site grid, so the 20 um margins round up to whole sites and rows, and the die width W
# solves (W - 2 margin_x) (W / aspect - 2 margin_y) = core target
set margin_x [expr {ceil(20.0 / $site_width) * $site_width}]
set margin_y [expr {ceil(20.0 / $row_height) * $row_height}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {2 * $margin_x + 2 * $aspect * $margin_y}]
set c [expr {4 * $aspect * $margin_x * $margin_y - $aspect * $core_target}]
set die_target [expr {($b + sqrt($b * $b - 4 * $c)) / 2}]
set sites [expr {round(($die_target - 2 * $margin_x) / $site_width)}]
set rows [expr {round(($die_target / $aspect - 2 * $margin_y) / $row_height)}]
set die_width [expr {2 * $margin_x + $sites * $site_width}]
set die_height [expr {2 * $margin_y + $rows * $row_height}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# tracks on the cell grid, 0.48 um apart on vertical layers and 0.42 um on horizontal ones
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

set report [open $build/reports/floorplan.txt w]
foreach {label value} [list \
    "flops (counted as scan flops)" $flop_count \
    "tie cells" $tie_count \
    "standard-cell area um2" [format %.0f $cell_area] \
    "macro area um2" [format %.0f $macro_area] \
    "core target um2" [format %.0f $core_target] \
    "die um" [format "%.2f x %.2f" $die_width $die_height] \
    "core um" [format "%.2f x %.2f at (%.2f, %.2f)" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0] \
    "core area um2" [format %.0f $core_area] \
    "die aspect" [format %.3f [expr {$die_width / $die_height}]] \
    "utilization" [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]] {
  puts [format "floorplan: %-32s %s" $label $value]
  puts $report [format "%-32s %s" $label $value]
}
close $report

# macros
# the SRAM pins all lie on the bottom edge in R0, so R0 faces them south and MX faces them north
set macro {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_(runs_[ab][01]|moment[0-3]|parent[01])\.} [$inst getName] -> name]} {
    dict set macro $name $inst
  }
}
if {[dict size $macro] != 10} {
  error "floorplan: found [dict size $macro] of the ten macros: [dict keys $macro]"
}

set halo 40.0
set pitch_x 0.48
set pitch_y 0.42

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value pitch direction} {
  set steps [expr {$value / $pitch}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  expr {$steps * $pitch}
}

proc put_macro {inst x y orient} {
  global dbu halo
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

lassign [macro_size [dict get $macro runs_a0]] wide_width wide_height
lassign [macro_size [dict get $macro parent0]] parent_width parent_height

# edge rows with the run lists in the west and moment words 0 and 1 in the east corners
set west_x [snap $core_x0 $pitch_x up]
set east_x [snap [expr {$core_x1 - $wide_width}] $pitch_x down]
set middle_x [snap [expr {($west_x + $wide_width + $east_x) / 2 - $wide_width / 2}] $pitch_x down]
set north_y [snap [expr {$core_y1 - $wide_height}] $pitch_y down]
set south_y [snap $core_y0 $pitch_y up]

put_macro [dict get $macro runs_a0] $west_x $north_y R0
put_macro [dict get $macro runs_a1] $middle_x $north_y R0
put_macro [dict get $macro moment0] $east_x $north_y R0
put_macro [dict get $macro runs_b0] $west_x $south_y MX
put_macro [dict get $macro runs_b1] $middle_x $south_y MX
put_macro [dict get $macro moment1] $east_x $south_y MX

# centre stacks, back to back about the core's middle line
# the east strip takes the flush and the output FIFO at the placement density, beside the moment stack's halo, and
# the channel between the stacks keeps room for the union-find and accumulator logic
set strip_density 0.60
set stack_channel 160.0
set band_height [expr {$north_y - $south_y - $wide_height - 2 * $halo}]
set east_area 0.0
foreach unit {u_flush u_spot_fifo} {
  if {[dict exists $unit_area $unit]} {
    set east_area [expr {$east_area + [dict get $unit_area $unit]}]
  }
}
set east_strip [expr {$halo + $east_area / $strip_density / $band_height}]
set centre_y [snap [expr {($core_y0 + $core_y1) / 2}] $pitch_y down]
set moment_x [snap [expr {$core_x1 - $east_strip - $wide_width}] $pitch_x down]
set parent_x [snap [expr {min(($core_x0 + $core_x1 - $parent_width) / 2, $moment_x - $stack_channel - $parent_width)}] $pitch_x down]
puts [format "floorplan: %-32s %.1f um for %.0f um2" "east strip" $east_strip $east_area]

# the pin-free edges of a stack's pair face each other across a gap: abutted, the 512x64 SRAMs' edge Metal2 stands
# 0.05 um from its mirror image (M2.b) and their array wells merge across the line (NW.b1); 2.52 um clears Metal2 to
# TopMetal2 spacing and the 1.8 um well rule
set stack_gap 2.52
set upper_y [expr {$centre_y + $stack_gap / 2}]
set lower_top [expr {$centre_y - $stack_gap / 2}]
put_macro [dict get $macro moment2] $moment_x $upper_y MX
put_macro [dict get $macro moment3] $moment_x [expr {$lower_top - $wide_height}] R0
put_macro [dict get $macro parent0] $parent_x $upper_y MX
put_macro [dict get $macro parent1] $parent_x [expr {$lower_top - $parent_height}] R0

# legal macro places inside the core, apart and on the manufacturing grid
set grid [[$db getTech] getManufacturingGrid]
set placed [dict values $macro]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# rows stay one halo away from every macro
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins by interface
# west and east pins keep clear of the corner macros and their halos, and the clock and reset of the core enter
# the north edge in the gap between u_runs_a1 and u_moment0, where its tree starts
proc box_um {inst} {
  global dbu
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}
lassign [box_um [dict get $macro runs_b0]] - - - west_low
lassign [box_um [dict get $macro runs_a0]] - west_high - -
lassign [box_um [dict get $macro moment1]] - - - east_low
lassign [box_um [dict get $macro moment0]] - east_high - -
lassign [box_um [dict get $macro runs_a1]] - - north_low -
lassign [box_um [dict get $macro moment0]] north_high - - -
lassign [box_um [dict get $macro runs_b1]] - - south_low -
lassign [box_um [dict get $macro moment1]] south_high - - -

set clearance 5.0
set west_pins [get_ports {pix_*}]
set east_pins [get_ports {spot_* tx_*}]
set north_pins [get_ports {core_*}]
set south_pins [get_ports {test_mode scan_*}]

set_io_pin_constraint -pin_names $west_pins -region [format "left:%.2f-%.2f" [expr {$west_low + $halo}] [expr {$west_high - $halo}]]
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.2f-%.2f" [expr {$east_low + $halo}] [expr {$east_high - $halo}]]
set_io_pin_constraint -pin_names $north_pins -region [format "top:%.2f-%.2f" [expr {$north_low + $clearance}] [expr {$north_high - $clearance}]]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.2f-%.2f" [expr {$south_low + $clearance}] [expr {$south_high - $clearance}]]
place_pins -hor_layers Metal3 -ver_layers Metal2

save_stage 1_floorplan
