# pre_sketch final timing per corner

# Read the extracted parasitics into each corner
# The stock report reads the SPEF once, which left fast-corner hold a few ps
# away from sign-off's.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

source $::env(PRE_COMMON_DIR)/final_timing.tcl

# Report the worst slack per corner over both modes
foreach corner $::env(CORNERS) {
  foreach {side check} {max setup min hold} {
    set worst [tcl::mathfunc::min [dict get $final_figures func,$corner,$check] [dict get $final_figures shift,$corner,$check]]
    puts [format "final: %s %s worst slack %.1f ps" $corner $side $worst]
  }
}
report_checks -path_delay max -scenes slow -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the tree
source $::env(PRE_SKETCH_DIR)/report_clock.tcl
