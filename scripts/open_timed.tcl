set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
set corners {slow fast}

set_thread_count $::env(REPORT_THREADS)

# views of both corners
dict set views slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
dict set views fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macros {
  dict lappend views slow $sram/lib/${macro}_slow_1p08V_125C.lib
  dict lappend views fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
foreach corner $corners {
  foreach view [dict get $views $corner] {
    read_liberty $view
  }
}

# the database, or a DEF with the kit's LEF
set design $::env(REPORT_DB)
if {[file extension $design] eq ".def"} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram/lef/$macro.lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]

# each mode at both corners with propagated clocks
# The scenes must exist before the SDC is read, because its port delays measure the mean clock arrival.
set ::clock_tree_built 1
foreach mode $report_modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $views $corner]
  }
  read_sdc -mode $mode constraints/$mode.sdc
}
set_mode [lindex $report_modes 0]
source $platform/setRC.tcl

# extracted wires once the design is routed, else wires estimated from the placement
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
