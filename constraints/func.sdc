# clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name pix_clk -period 16.0 [get_ports pix_clk]
create_clock -name tx_clk -period 8.0 [get_ports tx_clk]

set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.48 [get_clocks pix_clk]
set_clock_uncertainty -setup 0.24 [get_clocks tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk pix_clk tx_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# the clock multiplexers pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
# every scan flop takes its functional data input
set_case_analysis 0 [get_ports scan_en]

# drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# pixel port
set pix_outside [at_mean_arrival pix_clk]
set_input_delay {*}$pix_outside -max 6.4 [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$pix_outside -min 0.0 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$pix_outside -max 7.2 [get_ports pix_ready]
set_output_delay {*}$pix_outside -min 0.0 [get_ports pix_ready]

# spot port
set tx_outside [at_mean_arrival tx_clk]
set_input_delay {*}$tx_outside -max 3.2 [get_ports spot_ready]
set_input_delay {*}$tx_outside -min 0.0 [get_ports spot_ready]
set_output_delay {*}$tx_outside -max 3.6 [get_ports {spot_valid spot_data[*]}]
set_output_delay {*}$tx_outside -min 0.0 [get_ports {spot_valid spot_data[*]}]

# resets
# each reset port is asserted asynchronously and released through the reset synchronizer of its domain, so its path
# is bounded to one period of that domain and has no hold check
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 8.695
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports pix_rst_n] 16.0
set_false_path -hold -from [get_ports pix_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports tx_rst_n] 8.0
set_false_path -hold -from [get_ports tx_rst_n]

# crossings
# the input FIFO passes Gray pointers through synchronizers and held words between pix_clk and core_clk, so each bit
# is bounded to the shorter period to keep a pointer from skewing by a whole count, and hold does not apply
set_max_delay -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk] 8.695
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk] 8.695
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]
# the output FIFO does the same between core_clk and tx_clk
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk] 8.0
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk] 8.0
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# scan ports
# the chains carry no data in functional operation, and their ends are bounded to the shortest period so that no
# endpoint is left untimed, with no hold check
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] 8.0
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] 8.0
set_false_path -hold -to [get_ports {scan_out[*]}]
