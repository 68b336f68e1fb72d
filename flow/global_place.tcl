source flow/setup.tcl
open_stage 3_pdn

global_placement -timing_driven -density 0.60 -random_seed 1

save_stage 4_global_place
