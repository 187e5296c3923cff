# wolffish_pre clock report on the routed top

# Load the routed top with its extracted parasitics at each corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report insertion and skew across the hierarchy
source $::env(WOLFFISH_PRE_DIR)/report_clock.tcl

# Report the hierarchy at TT
# The partition's final report gives SS and FF only, so its TT insertion
# comes from a session of its own at that corner.
if {[info exists ::env(PRE_SKETCH_TYPICAL_CLOCK_LOG)]} {
  if {"typical" ni $::env(CORNERS)} {
    error "clock report: the typical corner is not loaded"
  }
  set log [open $::env(PRE_SKETCH_TYPICAL_CLOCK_LOG)]
  set text [read $log]
  close $log
  if {![regexp -line {^clock: typical registers \d+, insertion min ([\d.]+) mean ([\d.]+) max ([\d.]+) ps} \
        $text -> inside_min inside_mean inside_max]} {
    error "clock report: no typical insertion line in $::env(PRE_SKETCH_TYPICAL_CLOCK_LOG)"
  }
  puts [format "partition clock: typical insertion min %.1f mean %.1f max %.1f ps, from %s" \
    $inside_min $inside_mean $inside_max [file tail $::env(PRE_SKETCH_TYPICAL_CLOCK_LOG)]]

  set top [lmap {pin corners} [dict get $registers clk_core] { expr {[dict get $corners typical] * 1e12} }]
  lassign [spread $top] top_min top_mean top_max
  puts [format "clock: typical top registers %d, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
    [llength $top] $top_min $top_mean $top_max [expr {$top_max - $top_min}]]
  set lows [list $top_min]
  set highs [list $top_max]
  set means {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm clk_core] eq "NULL"} {
      continue
    }
    set pin [dict get [pin_arrival [$inst getName]/clk_core] clk_core typical]
    lappend lows [expr {$pin + $inside_min}]
    lappend highs [expr {$pin + $inside_max}]
    lappend means [expr {$pin + $inside_mean}]
    puts [format "clock: typical %s pin %.1f ps, registers min %.1f mean %.1f max %.1f ps" [$inst getName] \
      $pin [expr {$pin + $inside_min}] [expr {$pin + $inside_mean}] [expr {$pin + $inside_max}]]
  }
  if {[llength $means] != 4} {
    error "clock report: [llength $means] partition clock pins found, 4 expected"
  }
  set low [tcl::mathfunc::min {*}$lows]
  set high [tcl::mathfunc::max {*}$highs]
  set partition_mean [expr {[tcl::mathop::+ {*}$means] / 4.0}]
  set verdict [expr {$high <= $insertion_limit && $high - $low <= $skew_limit ? "pass" : "FAIL"}]
  puts [format "clock: typical hierarchy insertion min %.1f max %.1f ps (limit %d), skew %.1f ps (limit %d), top registers %+.1f ps from the partitions' mean, %s" \
    $low $high $insertion_limit [expr {$high - $low}] $skew_limit [expr {$top_mean - $partition_mean}] $verdict]
  if {$verdict ne "pass" && [info exists ::env(PRE_CLOCK_STRICT)] && $::env(PRE_CLOCK_STRICT)} {
    error "clock report: the hierarchy misses its insertion or skew limit at TT"
  }
}
