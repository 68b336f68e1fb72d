source constraints/func.sdc

# the spot outputs lose their budget, which leaves their ends unconstrained
unset_output_delay -clock tx_clk [get_ports {spot_valid spot_data[*]}]
