set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set top $::env(DESIGN_TOP)
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
set_thread_count $::env(THREADS)

# one corner a session, so that each view keeps its own corner's delays
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set macro_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_$macro_corner($corner).lib
}

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build/final.spef

# timing view of the functional mode
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

# abstract, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
puts "views: $corner written"
