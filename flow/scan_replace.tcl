source flow/setup.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# each flop becomes its scan twin under the same name, and its scan data pin waits for the stitch after placement
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  dict incr swapped "[$master getName] -> $twin"
}

dict for {pair count} $swapped {
  puts [format "scan: %-36s %6d" $pair $count]
}

save_stage 2_scan
