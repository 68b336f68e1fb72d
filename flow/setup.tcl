set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set top $::env(DESIGN_TOP)
set build $::env(BUILD_DIR)
file mkdir $build/reports
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}

set_thread_count $::env(THREADS)

# views at the slow corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# cells the repairs must not pick
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# signal and supply layers
set signal_layers Metal1-Metal5
set supply_layers {Metal1 Metal5 TopMetal1}

proc open_stage {name} {
  global build platform signal_layers
  read_db $build/$name.odb
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

# the scan flop of the same function and drive, or "" where the kit has none
proc scan_twin {master_name} {
  if {![regsub {^sg13g2_df} $master_name sg13g2_sdf twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# every supply pin of every instance on a supply net
proc check_supply_pins {} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating]} {
    error "[llength $floating] supply pins are on no net, such as [lrange $floating 0 4]"
  }
}
