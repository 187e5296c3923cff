# Final timing as sign-off reads it

# Read the constraints again on the extracted wires
# write_sdc kept the port budgets' reference register that the last stage
# chose on estimated wires, 13 ps off sign-off's choice at the top.
set ::clock_tree_built 1
read_sdc $::env(PRE_SDC_FILE)
set_propagated_clock [all_clocks]

# Copy the clock gates' Liberty without the enable condition
# The condition makes GCLK follow CLK only while ENA or SE is high, so a gate
# that the shift mode holds open by a constant passes no clock in OpenSTA.
# Sign-off times with copies that leave it out, and so do these sessions.
set liberty_dir $::env(OBJECTS_DIR)/routed_liberty
file mkdir $liberty_dir
foreach corner $::env(CORNERS) {
  set libraries {}
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *_SEQ_* [file tail $library]]} {
      set file [open $library]
      set text [read $file]
      close $file
      set count [regsub -all {(timing_type : combinational_fall;\n)( *)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1\2} text]
      if {$count == 0} {
        error "final: no clock gate condition in $library"
      }
      set library $liberty_dir/[file tail $library]
      set file [open $library w]
      puts -nonewline $file $text
      close $file
    }
    lappend libraries $library
  }
  set routed_libraries($corner) $libraries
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
