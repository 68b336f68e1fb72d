set report_modes {func shift}
source scripts/open_timed.tcl

# a stock tree without delay trunks, so every insertion window is missed
clock_tree_synthesis -sink_clustering_size 8
estimate_parasitics -placement
write_db $::env(PLAIN_TREE_DB)

# hold repair to a margin far over the specification's, so hold buffers take more than their share of area
repair_timing -hold -hold_margin 0.5 -max_buffer_percent 100
detailed_placement
write_db $::env(HEAVY_HOLD_DB)
