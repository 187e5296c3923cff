# Placed partition summary

# Load the placed database as the flow sees it
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Count cells and area
set block [ord::get_db_block]
set cells 0
set taps 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    incr taps
  } else {
    incr cells
  }
}
puts "report: $cells standard cells, $taps taps and end caps, $macros macros"
report_design_area

# Report setup and hold with ideal clocks
# Setup binds at the slow corner and hold at the fast one.
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Estimate congestion
# Global routing here only estimates overflow and is not saved. The clock
# nets are left out, since they have no tree yet, and with the partition's
# unbuffered clock of 1,656 sinks the router stopped on an edge usage of 65535
# (GRT-0229).
global_route -allow_congestion -congestion_iterations 30 -skip_large_fanout_nets 1000 -verbose
