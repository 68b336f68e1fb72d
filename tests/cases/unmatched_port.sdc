source constraints/func.sdc

# a misspelt port, which matches nothing
set_false_path -hold -from [get_ports spot_redy]
