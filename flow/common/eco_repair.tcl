# Repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(PRE_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Keep the flow's cell list
# A script run by the flow's run target gets no set_dont_use, so repair
# would take the weak *xp* hold cells that every stage before it refused.
set_dont_use $::env(DONT_USE_CELLS)

# Targets in ps
set setup_margin [expr {[info exists ::env(ECO_SETUP_SLACK_MARGIN)] ? $::env(ECO_SETUP_SLACK_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_SLACK_MARGIN)] ? $::env(ECO_HOLD_SLACK_MARGIN) : 0}]
puts "eco: targets setup $setup_margin ps, hold $hold_margin ps"

# Extract a routed database and read the result into every corner
# Extraction runs in a session of its own, because extract_parasitics drops
# the router's patches from the database that it reads, and the wires must
# stay whole for the repair's routing. ASAP7 has one rule set, so each corner
# reads the same file.
proc extract_all {stem} {
  set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/$stem.odb
  set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/$stem.spef
  set ::env(EXTRACT_RULES) $::env(RCX_RULES)
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(PRE_REPO_DIR)/flow/common/extract_spef.tcl \
    >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(EXTRACT_SPEF)
  }

  # Read the constraints again on the extracted wires
  # The port budgets' reference register is then chosen from the routed
  # arrivals, as sign-off chooses it, and not kept from the last stage.
  read_sdc $::env(PRE_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Report slack, limit violations and the slew nearest its limit
proc report_routed {label} {
  set figures {}
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
      set slack [get_property $path slack]
      puts [format "eco: %s %s %s worst slack %.1f ps at %s" $label $corner $side \
        $slack [get_full_name [get_property $path endpoint]]]
      dict set figures $corner,$side $slack
    }
  }
  set violations 0
  foreach kind {slew capacitance} {
    set count [sta::max_${kind}_violation_count]
    puts "eco: $label $kind violations $count"
    incr violations $count
  }
  dict set figures violations $violations
  set slew [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}]
  puts [format "eco: %s slew nearest its limit %.1f ps" $label $slew]
  return $figures
}

# Record each net's pins with their cells and places
# A resized cell has pins of another shape, so its master counts too.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend names [$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@$x,$y
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

extract_all 5_2_route_drt
set before_figures [report_routed before]
report_check_types -max_slew -max_capacitance -violators

# Keep the router's database when every target is met
set failing [expr {[dict get $before_figures violations] > 0}]
foreach corner $::env(CORNERS) {
  if {[dict get $before_figures $corner,max] < $setup_margin ||
      [dict get $before_figures $corner,min] < $hold_margin} {
    set failing 1
  }
}
if {!$failing} {
  file copy -force $results/5_2_route_drt.odb $results/5_2_route.odb
  puts "eco: every target met, the router's database is kept as 5_2_route.odb"
  exit
}

# Repair slew, capacitance, setup and hold on the extracted wires
# Each net keeps its extracted parasitics until repair changes it, and
# repair_timing estimates the changed net from its incremental global route.
# It does so only while every net is routed, and the nets that repair_design
# adds are not, so the source is set here. Without it every new net was
# timed with no wire at all (EST-0027). repair_design itself can only time
# its new wires so, and runs only when the extracted wires break a limit.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [net_pins]
global_route -start_incremental
# ECO_SIZE_ONLY keeps repair to sizing and Vt swaps, and lets repair_design
# mend only what breaks a limit. At the top, the buffers that both add were
# timed on estimated wires 37 ps better than their extracted wires on the
# long scan feed-throughs, and the route ended at -20.8 ps. Sizing leaves the
# extracted wires in place.
set size_only [expr {[info exists ::env(ECO_SIZE_ONLY)] && $::env(ECO_SIZE_ONLY)}]
if {[dict get $before_figures violations] > 0} {
  if {$size_only} {
    repair_design -slew_margin 0 -cap_margin 0 -verbose
  } else {
    repair_design_helper
  }
}
est::set_parasitics_src detailed_routing
if {$size_only} {
  repair_timing_helper -setup_margin $setup_margin -hold_margin $hold_margin -skip_buffering -skip_gate_cloning
} else {
  repair_timing_helper -setup_margin $setup_margin -hold_margin $hold_margin
}

# Legalize the new and resized cells alone
# Every cell that repair left as it was is locked, so that no routed cell
# moves and no wire of an unchanged net has to be taken up. A new cell keeps
# a free site on each side, since one that abutted a flop left its scan input
# without a pin access point (DRT-1231).
set locked {}
set added {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $inst
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $added] cells added, $resized resized or moved"
foreach inst $added {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take up the wires of every net whose pins were added, removed or moved
set pins_after [net_pins]
set changed 0
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"
global_route -end_incremental
global_connect

# Route the changed nets
set drc_report $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt
set route_args {}
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# Clear the tree's non-default rule while the router runs
# From a routed database the router took the double-spaced clock nets for
# too close to the rails, and routed 48 of the 56 again, none of them changed
# by repair, into 132 spacing violations that it could not clear. Sign-off
# holds these nets to the LEF's spacing. The rule is set back afterwards.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}

# The router can stop with DRT-1231 on a pin that lost its access point
# beside a new cell. The wires of that pin's cell are then taken up, and
# the route runs again, at most three times in all.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set stopped [catch {detailed_route -output_drc $drc_report {*}$route_args -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$stopped} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {$attempt == 3 || $pins eq ""} {
    error "eco: detailed_route stopped: $message"
  }
  foreach {match pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: $pin has no access point, [$net getName] is taken up"
      }
    }
  }
}
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}
set report [open $drc_report]
set markers [regexp -all {violation type:} [read $report]]
close $report
set routed [design_is_routed]
puts "eco: the router left $markers violations, every net routed: $routed"
orfs_write_db $results/5_2_route_eco.odb

# Time the repaired wires
extract_all 5_2_route_eco
set after_figures [report_routed after]
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# Keep the repair only where it helps
# It must route clean, add no limit violation, and leave no slack below both
# its target and the routed figure. It must also have mended something: a
# limit violation, or a slack that was short of its target.
set better [expr {$markers == 0 && $routed &&
  [dict get $after_figures violations] <= [dict get $before_figures violations]}]
set mended [expr {[dict get $after_figures violations] < [dict get $before_figures violations]}]
foreach corner $::env(CORNERS) {
  foreach {side target} [list max $setup_margin min $hold_margin] {
    set before [dict get $before_figures $corner,$side]
    set after [dict get $after_figures $corner,$side]
    if {$after < $target && $after < $before} {
      set better 0
    }
    if {$before < $target && $after > $before} {
      set mended 1
    }
  }
}
if {$better && $mended} {
  file copy -force $results/5_2_route_eco.odb $results/5_2_route.odb
  puts "eco: the repaired database is kept as 5_2_route.odb"
} else {
  file copy -force $results/5_2_route_drt.odb $results/5_2_route.odb
  puts "eco: the repair did not help, the router's database is kept as 5_2_route.odb"
}
