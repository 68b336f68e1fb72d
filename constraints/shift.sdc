# clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# the clock multiplexers put every flop on scan_clk
set_case_analysis 1 [get_ports test_mode]
# every scan flop takes the previous flop of its chain
set_case_analysis 1 [get_ports scan_en]

# drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# scan ports
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 12.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 12.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# resets
# the reset ports are held deasserted during shift and reach every flop through the bypassed synchronizers, so
# each path is bounded to one scan_clk period and has no hold check
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n pix_rst_n tx_rst_n}] 40.0
set_false_path -hold -from [get_ports {core_rst_n pix_rst_n tx_rst_n}]

# functional ports
# the pixel and spot ports carry no data in shift, while the output register shifts with its chain, so their paths
# are bounded to one scan_clk period to leave no endpoint untimed, with no hold check
set_max_delay -ignore_clock_latency -from [get_ports {pix_valid pix_data[*] spot_ready}] 40.0
set_false_path -hold -from [get_ports {pix_valid pix_data[*] spot_ready}]
set_max_delay -ignore_clock_latency -to [get_ports {spot_data[*]}] 40.0
set_false_path -hold -to [get_ports {spot_data[*]}]
