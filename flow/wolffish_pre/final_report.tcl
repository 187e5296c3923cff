# wolffish_pre final timing per corner

# Read the extracted parasitics into each corner
# The stock report reads the SPEF once, which leaves fast-corner hold a few
# ps away from sign-off's. ASAP7 has one extraction rule set, so every corner
# reads the same file.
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

# Report hold at the partitions' and memories' edges
# Flat timing inside a partition can read hold 4 to 6 ps worse than its view,
# so every hop into or out of a partition is listed against that margin. The
# memories' inputs carry their own 50 ps of hold.
set memory_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "direction == input"] {
  if {![string match *clk [get_name $pin]]} {
    lappend memory_inputs $pin
  }
}
set edges [list into -to [get_pins -filter "direction == input" u_sketch_l*/*] \
  out_of -through [get_pins -filter "direction == output" u_sketch_l*/*] \
  into_memories -to $memory_inputs]
foreach {direction option pins} $edges {
  set paths [find_timing_paths -path_delay min $option $pins]
  if {![llength $paths]} {
    error "final: no hold path $direction"
  }
  foreach path $paths {
    puts [format "final: worst hold %s %.1f ps at %s" $direction \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# Report the tree
source $::env(WOLFFISH_PRE_DIR)/report_clock.tcl
