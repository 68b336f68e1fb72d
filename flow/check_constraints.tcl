source flow/setup.tcl
open_stage 6_place

set mode $::env(MODE)
set listing $build/reports/unconstrained_[file rootname [file tail $::env(FLOW_SDC)]].txt
check_setup -unconstrained_endpoints -verbose > $listing

# scan_en is held at 0 in func and at 1 in shift, so the scan flops sample no scan data pin in func and no
# functional data pin in shift
set idle_pin [dict get {func SCD shift D} $mode]
set loose {}
set channel [open $listing]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
    continue
  }
  if {[string match */$idle_pin $endpoint]} {
    continue
  }
  lappend loose $endpoint
}
close $channel

puts "constraints: $mode has [llength $loose] unconstrained endpoints"
if {[llength $loose]} {
  error "constraints: unconstrained in $mode: [lrange $loose 0 9]"
}
