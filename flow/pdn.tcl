source flow/setup.tcl
open_stage 2_scan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid with rails, Metal5 and TopMetal1 straps, a ring on both and block pins on TopMetal1
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core_grid -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} -core_offsets {4.5 4.5}
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# Metal5 runs along the rails, so each strap lies on a rail of its own net, ground on rail 2 and power on rail 7 of
# every twelve, and the rails between straps reach TopMetal1 directly
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.2 -spacing 16.7 -pitch 45.36 -offset 6.46 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 Metal5}
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# Metal5 straps across the macros' Metal4 supply pins
# the grid keeps to the macro outline, because with the instance's own 40 um halo it would clear the core straps
# from a band around each macro
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -pitch 22.68 -offset 5.67
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# rail vias under the Metal5 straps
# pdngen joins each rail to the Metal5 strap lying along it with a via row the whole length of the strap, on Via1
# to Via4, which leaves no Metal2 or Metal4 track across the strap (global routing overflowed by about 99,000
# tracks). Each row is cut back to via stacks where a TopMetal1 strap of the same net crosses, as on the rails
# between the straps. A row held to a few cuts by -max_columns joins the rail at one point only, which dropped
# 4.3% at the far end of a rail.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set rows_cut 0
set stacks_made 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set columns {}
  set stacks {}
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal1" && [$box getDX] > [$box getDY]} {
        lappend rails [list [$box yMin] [$box yMax]]
      }
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
        lappend columns [list [$box xCenter] [$box getDX]]
      }
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [$box getDX] < 10 * $dbu} {
        set via [$box getBlockVia]
        set layers "[[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
        if {![dict exists $stacks $layers] || [$box getDY] < [dict get $stacks $layers height]} {
          dict set stacks $layers [dict create via $via height [$box getDY]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || [$box getDX] < 20 * $dbu} {
        continue
      }
      set row [$box getBlockVia]
      set layers "[[$row getBottomLayer] getName] [[$row getTopLayer] getName]"
      if {![dict exists $stacks $layers]} {
        error "pdn: [$net getName] has no via stack from [join $layers { to }] to copy"
      }
      set stack [dict get $stacks $layers via]
      # the stack sits on the middle of the rail, which the row does not
      set y ""
      foreach rail $rails {
        lassign $rail bottom top
        if {$bottom <= [$box yCenter] && [$box yCenter] <= $top} {
          set y [expr {($bottom + $top) / 2}]
        }
      }
      if {$y eq ""} {
        error "pdn: no rail of [$net getName] under the via row at y [expr {[$box yCenter] / double($dbu)}]"
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set places {}
      foreach column $columns {
        lassign $column x width
        if {$x - $width / 2 >= $x0 && $x + $width / 2 <= $x1} {
          lappend places $x
        }
      }
      if {![llength $places]} {
        set places [list [expr {($x0 + $x1) / 2}]]
      }
      foreach x $places {
        odb::dbSBox_create $swire $stack $x $y STRIPE
        incr stacks_made
      }
      odb::dbSBox_destroy $box
      incr rows_cut
    }
  }
}
puts "pdn: rail via rows cut back to stacks: $rows_cut rows, $stacks_made stacks"

# every supply pin on its net, and each net one connected grid
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn
