# Final timing as sign-off reads it

# Read the constraints again on the extracted wires
# write_sdc kept the port budgets' reference register that the last stage
# chose on estimated wires, 13 ps off sign-off's choice at the top.
set ::clock_tree_built 1
read_sdc $::env(PRE_SDC_FILE)
set_propagated_clock [all_clocks]

# Read the clock gates as sign-off reads them
source $::env(PRE_COMMON_DIR)/gate_liberty.tcl
foreach corner $::env(CORNERS) {
  set routed_libraries($corner) [lmap library $::env([string toupper $corner]_LIB_FILES) {
    gate_liberty_copy $library $::env(OBJECTS_DIR)/routed_liberty
  }]
}

# Time each mode and corner in a session of its own
# Sign-off loads one corner at a time, holds the scan ports in the functional
# mode and chooses the reference register per corner, so these figures are
# the ones to hold against it. The four sessions run side by side.
set sessions {}
set script ""
foreach mode {func shift} {
  set sdc [regsub {\.func\.sdc$} $::env(PRE_SDC_FILE) ".$mode.sdc"]
  foreach corner $::env(CORNERS) {
    set log $::env(LOG_DIR)/6_routed_${mode}_$corner.log
    file delete $log
    lappend sessions [list $mode $corner $log]
    append script "ROUTED_LIBS='$routed_libraries($corner)' ROUTED_MODE=$mode ROUTED_CORNER=$corner ROUTED_ODB=$::env(RESULTS_DIR)/6_final.odb\
      ROUTED_SPEF=$::env(RESULTS_DIR)/6_final.spef ROUTED_SDC=$sdc\
      $::env(OPENROAD_EXE) -no_init -no_splash -threads 2 -exit $::env(PRE_COMMON_DIR)/routed_timing.tcl\
      > $log 2>&1 &\n"
  }
}
exec sh -c "${script}wait" >@ stdout 2>@ stderr

# Read each session's figures
set final_figures {}
foreach session $sessions {
  lassign $session mode corner log
  set file [open $log]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if {[string match "routed: *" $line]} {
      puts $line
    }
  }
  foreach check {setup hold} {
    if {![regexp "routed: $mode $corner $check worst slack (\\S+) ps" $text -> slack]} {
      error "final: no $check figure of $mode at $corner, see $log"
    }
    dict set final_figures $mode,$corner,$check $slack
  }
}
