# make runs this from the repository root and exports the variables that it reads

set top $env(DESIGN_TOP)
set out $env(SYNTH_DIR)

set_thread_count $env(SYNTH_THREADS)

# standard cells first, since the first library sets the units
read_liberty $env(SLOW_LIB)
foreach lib $env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}

# technology LEF gives the wires, so no wire-load model is used
read_lef -tech $env(TECH_LEF)
read_lef -library $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef -library $lef
}

# scan twins are swapped in after the floorplan, so synthesis maps to plain flops
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# registers stay as written, so that the register-level check can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$env(RTL_FILES)
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

# clock gates stay, also one whose enable turns out constant
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "synthesis: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# An ECO builds its operators as the release's synthesis built them (SYNTH_LIKE, the file of report_choices), so that
# logic the change leaves alone keeps its cells; a run asked for that file writes it (SYNTH_CHOICES).
set like {}
if {[info exists env(SYNTH_LIKE)] && $env(SYNTH_LIKE) ne ""} {
  set like [list -like $env(SYNTH_LIKE)]
}
synthesize -stages $out/stages {*}$like
if {[info exists env(SYNTH_CHOICES)] && $env(SYNTH_CHOICES) ne ""} {
  report_choices > $env(SYNTH_CHOICES)
}
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
