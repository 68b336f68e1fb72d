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
# every twelve, and the rails between straps reach TopMetal1 directly. The rail to strap vias are held to four
# columns of cuts, because a via row the whole length of a strap leaves no Metal2 or Metal4 track across it, which
# overflowed global routing by about 99,000 tracks.
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.2 -spacing 16.7 -pitch 45.36 -offset 6.46 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 Metal5} -max_columns 4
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

# every supply pin on its net, and each net one connected grid
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn
