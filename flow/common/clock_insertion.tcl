# Partition clock insertion at one corner

# Load the routed partition with its extraction
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set corner [lindex $::env(CORNERS) 0]
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

# Report register insertion and skew
source /opt/signoff/sdc.tcl
set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
set times {}
dict for {pin corners} $registers {
  lappend times [expr {[dict get $corners $corner] * 1e12}]
}
set low [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "clock: %s registers %d, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
  $corner [llength $times] $low $mean $high [expr {$high - $low}]]
