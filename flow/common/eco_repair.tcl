# Repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(PRE_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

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
}

# Report slack and limit violations of the routed wires, and return them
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
  return $figures
}

# Record each net's pins, to find the nets that repair changes
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y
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

# Keep the router's database when nothing fails
set failing [expr {[dict get $before_figures violations] > 0}]
dict for {key slack} $before_figures {
  if {$key ne "violations" && $slack < 0} {
    set failing 1
  }
}
if {!$failing} {
  file copy -force $results/5_2_route_drt.odb $results/5_2_route.odb
  puts "eco: no limit violation and no negative slack, the router's database is kept as 5_2_route.odb"
  exit
}

# Repair slew, capacitance and setup on the extracted wires
# The resizer estimates the wires that it adds from placement. The margins are
# the flow's, so the repair aims as far inside the limits as the routed stages
# did. Hold is left as routed. A first trial that also repaired hold to the
# flow's margin routed about a thousand nets again, and left setup at -129.5 ps
# and slews up to 746 ps on the top.
set before [net_pins]
global_route -start_incremental
repair_design_helper
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
repair_timing -setup -setup_margin $setup_margin -verbose
detailed_placement
check_placement -verbose

# Take up the wires of every net whose pins were added, removed or moved
set after [net_pins]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"
global_route -end_incremental
global_connect

# Route the changed nets
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
orfs_write_db $results/5_2_route_eco.odb

# Time the repaired wires
extract_all 5_2_route_eco
set after_figures [report_routed after]
report_check_types -max_slew -max_capacitance -violators

# Keep the repair only where it helps
# It must leave fewer limit violations, and no slack below both zero and the
# routed figure.
set better [expr {[dict get $after_figures violations] < [dict get $before_figures violations]}]
dict for {key slack} $after_figures {
  if {$key ne "violations" && $slack < 0 && $slack < [dict get $before_figures $key]} {
    set better 0
  }
}
if {$better} {
  file copy -force $results/5_2_route_eco.odb $results/5_2_route.odb
  puts "eco: the repaired database is kept as 5_2_route.odb"
} else {
  file copy -force $results/5_2_route_drt.odb $results/5_2_route.odb
  puts "eco: the repair did not help, the router's database is kept as 5_2_route.odb"
}
