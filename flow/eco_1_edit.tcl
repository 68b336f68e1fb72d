source flow/eco.tcl
open_report 1_edit

# The signed-off final.odb is read rather than 8_route.odb. Both hold the same layout (their DEFs are equal), but the
# release DEF, netlist, parasitics and GDS were written from final.odb, so the ECO starts where the sign-off ended.
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

remove_fillers
write_start
read_start
step_done "read"

set edits [read_edit]
note [format "edit: %d cells to remove, %d to add, %d nets, %d connections, %d ties, %d clock pins" \
  [llength [dict get $edits remove]] [llength [dict get $edits cell]] [llength [dict get $edits net]] \
  [llength [dict get $edits connect]] [llength [dict get $edits tie]] [llength [dict get $edits clock]]]

# removed cells, a removed flop taken out of its chain first
foreach entry [dict get $edits remove] {
  set inst [find_inst [lindex $entry 0]]
  if {[is_flop $inst]} {
    move_hop [scan_hop $inst] [[$inst findITerm SCD] getNet]
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

# new cells, flops as their scan twins, and new nets
foreach entry [dict get $edits cell] {
  lassign $entry name master_name
  set twin [scan_twin $master_name]
  set master [$db findMaster [expr {$twin eq "" ? $master_name : $twin}]]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[odb::dbInst_create $block $master $name] eq "NULL"} {
    error "eco: cell $name exists already"
  }
}
foreach entry [dict get $edits net] {
  if {[odb::dbNet_create $block [lindex $entry 0]] eq "NULL"} {
    error "eco: net [lindex $entry 0] exists already"
  }
}

# Connections with one net are made now. A pin with a choice of buffered copies stays open until the new cells
# are placed, and so do tied pins, clock pins and the scan pins of the new flops.
set choices 0
foreach entry [dict get $edits connect] {
  set nets [lassign $entry inst_name pin]
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  if {[llength $nets] == 1} {
    reconnect $iterm [find_net [lindex $nets 0]]
  } else {
    reconnect $iterm NULL
    incr choices
  }
}
foreach entry [dict get $edits port] {
  set nets [lassign $entry port_name]
  set bterm [$block findBTerm $port_name]
  $bterm disconnect
  $bterm connect [find_net [lindex $nets 0]]
}

set added 0
set flops 0
foreach inst [$block getInsts] {
  if {[is_new $inst]} {
    incr added
    if {[is_flop $inst]} {
      incr flops
    }
  }
}
note [format "new cells: %d, %d of them flops; %d pins with a choice of buffered copies" $added $flops $choices]
step_done "edit"

save_eco eco_1_edit
stage_done "edit"
