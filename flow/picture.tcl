set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set build $::env(BUILD_DIR)
set name $::env(PICTURE_NAME)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 2.0 $build/reports/$name.png

# small picture for the README
save_image -resolution 3.5 $build/reports/${name}_small.png
