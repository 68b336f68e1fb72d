set design $::env(UTILIZATION_DB)
set stage $::env(UTILIZATION_STAGE)
if {[file extension $design] eq ".def"} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# standard cells without fillers, decaps and antenna diodes, and the macros, over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* [$master getType]] && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || $macro_area <= 0} {
  puts "utilization: FAIL [file tail $design] has no core or no macros"
  exit 1
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %-9s %.3f  standard cells %.0f um2, macros %.0f um2, core %.0f um2, %s" $stage $utilization \
  $cell_area $macro_area $core_area [file tail $design]]

# the floorplan sizes the core for 53% with the scan flops in, and rounds it to whole rows and sites
if {$stage eq "start"} {
  set target 0.53
  set tolerance 0.005
  if {abs($utilization - $target) > $tolerance} {
    puts [format "utilization: FAIL starting utilization %.3f, the target is %.2f within %.3f" $utilization $target \
      $tolerance]
    exit 1
  }
}
