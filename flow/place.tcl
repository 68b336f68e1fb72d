source flow/setup.tcl
open_stage 5_scan_stitch

estimate_parasitics -placement

# port buffers, then slew, load and fanout
# slews are held to 0.8 ns, far under the kit's 2.5 ns, because a weak gate driving a wire between the macro rows
# otherwise costs up to a nanosecond, and scan_en is held by case analysis in both modes, so its tree needs
# -case_ports
buffer_ports
set_max_transition 0.8 [current_design]
repair_design -case_ports
detailed_placement
check_placement -verbose

# the new buffers and ties join the supply nets
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
source flow/report_timing.tcl

save_stage 6_place
write_def $build/PLACED.def
write_verilog $build/placed.v
