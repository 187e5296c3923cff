# Functional ECO on the routed base

source $::env(SCRIPTS_DIR)/load.tcl
# ECO_RESUME starts again from 5_2_route_patch.odb of an earlier run
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)}]
load_design [expr {$resume ? "5_2_route_patch.odb" : $::env(ECO_BASE_ODB)}] $::env(ECO_BASE_SDC)
set ::clock_tree_built 1
read_sdc $::env(PRE_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set_thread_count 4

# Keep the flow's cell list
# A script run by the flow's run target gets no set_dont_use, so repair
# would take the weak *xp* cells that every stage before it refused.
set_dont_use $::env(DONT_USE_CELLS)

# Record each net's pins, to find the nets whose wires must go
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

# Take up the wires of every net whose pins changed or moved
proc destroy_changed_wires {before} {
  set block [ord::get_db_block]
  set ::eco_changed_nets {}
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend ::eco_changed_nets $name
    }
  }
  return [llength $::eco_changed_nets]
}

# Legalize with every other cell locked
# Only the cells named here, cells that the base lacks and cells whose master
# differs from the base may move. Each cell gets its own status back afterwards. The movable cells
# keep a site free on each side, since a new cell that abutted an untouched
# flop left its scan pin without an access point (DRT-1231).
proc legalize {movable} {
  global base_masters
  set block [ord::get_db_block]
  set free [dict create]
  foreach name $movable {
    dict set free $name 1
  }
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $free $name]} {
      continue
    }
    if {![dict exists $base_masters $name] || [dict get $base_masters $name] ne [[$inst getMaster] getName]} {
      dict set free $name 1
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {FIRM FIXED LOCKED COVER}} {
      continue
    }
    lappend held [list $inst $status]
    $inst setPlacementStatus LOCKED
  }
  foreach name [dict keys $free] {
    dpl::set_padding_inst [$block findInst $name] 1 1
  }
  detailed_placement
  foreach name [dict keys $free] {
    dpl::set_padding_inst [$block findInst $name] 0 0
  }
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  puts "eco: legalized [dict size $free] cells, [llength $held] held in place"
}

# Route the nets without wires
# Pin access is computed again for every cell first. The router can still
# stop with DRT-1231 on a pin of an untouched net that its search tears up
# near new cells; that net's wires then go as well, and the router runs
# again, up to four times.
proc route_changed {tag} {
  set_thread_count $::env(ECO_ROUTE_THREADS)
  set access {}
  append_env_var access dbProcessNode -db_process_node 1
  append_env_var access VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access

  # Take up the wires of nets at pins left without an access point
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$iterm getPrefAccessPoints]]} {
        continue
      }
      puts "eco: $tag: no access point at [$inst getName]/[[$iterm getMTerm] getName]"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set arguments [concat [list -output_drc $::env(REPORTS_DIR)/5_2_route_${tag}_drc.rpt -verbose 1] $access]

  # Take up at once the nets at which an earlier run stopped, and those that
  # ECO_REROUTE names
  set known $::env(RESULTS_DIR)/eco_no_access.txt
  set names [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : ""}]
  if {[file exists $known]} {
    set channel [open $known]
    lappend names {*}[split [string trim [read $channel]] "\n"]
    close $channel
  }
  if {[llength $names]} {
    foreach name $names {
      set net [[ord::get_db_block] findNet $name]
      if {$name ne "" && $net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: $tag: wires of $name taken up before routing"
      }
    }
  }
  # Clear the tree's non-default rules while the router runs
  # With them, the router took the double-spaced clock nets that it met for
  # too close to the rails and could not clear the violations that it made:
  # the partition's revision kept 385, mostly at the gated roots of the rows
  # and at VDD and VSS. Sign-off holds these nets to the LEF's spacing. The
  # rules are set back afterwards.
  set rules {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }
  route_with_retries $tag $arguments $known

  # Take up the nets that hold violations and route again
  # The top's revision kept 216 violations (spacing, shorts and end-of-line
  # keep-outs) and four opens around its new cells after one route. The
  # router does not go back to a finished route by itself, so each round takes
  # up the wires of every net named at a violation, and the router joins them
  # again on their global routes. In the partition's revision of the run of
  # commit 88e4042, three such rounds each ended at the same 385 violations as
  # the route before them, so the flow asks for one (ECO_RIPUP_ROUNDS).
  for {set round 1} {$round <= $::env(ECO_RIPUP_ROUNDS)} {incr round} {
    set left [route_violations $tag]
    puts "eco: $tag round $round starts with $left routing violations"
    if {$left == 0} {
      break
    }
    set names [violation_nets $tag]
    set taken 0
    foreach name $names {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
    puts "eco: $tag round $round takes up the wires of $taken of [llength $names] nets named at violations"
    if {$taken == 0} {
      break
    }
    route_with_retries $tag $arguments $known
  }
  dict for {name rule} $rules {
    [[ord::get_db_block] findNet $name] setNonDefaultRule $rule
  }
  set_thread_count 4
  if {![design_is_routed]} {
    utl::error FLW 971 "eco: $tag left unrouted nets"
  }
  puts "eco: $tag left [route_violations $tag] routing violations"
}

# Run the detailed router, and stop the stage where it stops with DRT-1231
# The router stops at a pin without an access point after its iterations
# are done. A second detailed_route in the same session then took those
# wires as routed: in the partition's revision it went from 1,409 to 385
# violations and stayed there, in the run of commit 88e4042 and again in
# the run of b7d96f1, while a new session that took up the same net before
# its first route ended at 0. The stage therefore keeps the nets at which
# the router stopped in eco_no_access.txt and stops with FLW-0977, and
# flow/eco.mk runs it again from its start, which takes them up at once.
proc route_with_retries {tag arguments known} {
  if {![catch {detailed_route {*}$arguments} message]} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set channel [open $::env(ECO_LOG)]
  set text [read $channel]
  close $channel
  set pins [lsort -unique [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]]
  set nets {}
  foreach {match pin} $pins {
    set split [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    lappend nets [$net getName]
    set channel [open $known a]
    puts $channel [$net getName]
    close $channel
    puts "eco: $tag stopped at $pin, [$net getName] kept in [file tail $known]"
  }
  if {![llength $nets]} {
    error "eco: $tag stopped with DRT-1231 at no pin named in $::env(ECO_LOG)"
  }
  utl::error FLW 977 "eco: $tag stopped with DRT-1231, the stage runs again and takes up [join $nets {, }] before it routes"
}

# Return the violations that a route left, from its report
proc route_violations {tag} {
  set channel [open [route_report $tag]]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Return the nets named at a route's violations
# Sources are written as net:NAME beside inst:, iterm:, bterm: and
# obstruction entries, which are left.
proc violation_nets {tag} {
  set channel [open [route_report $tag]]
  set names {}
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
  }
  close $channel
  return [lsort -unique $names]
}

# Return a route's violation report, which must exist
proc route_report {tag} {
  set report $::env(REPORTS_DIR)/5_2_route_${tag}_drc.rpt
  if {![file exists $report]} {
    utl::error FLW 975 "eco: $report is missing"
  }
  return $report
}

# Extract a routed database in a session of its own
# extract_parasitics drops the router's patches from the database that it
# reads, and the wires must stay whole for the next round. Nets that repair
# changes get placement estimates, because the incremental router's trees
# missed pins of new nets (RSZ-0074) when repair took its estimates from
# them.
proc extract_all {stem} {
  estimate_parasitics -placement
  set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/$stem.odb
  set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/$stem.spef
  set ::env(EXTRACT_RULES) $::env(RCX_RULES)
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(PRE_COMMON_DIR)/extract_spef.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(EXTRACT_SPEF)
  }

  # Read the constraints again on the extracted wires
  # The port budgets' reference register is then chosen from the routed
  # arrivals, as sign-off chooses it, and not kept from the last stage.
  read_sdc $::env(PRE_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Report slack and limit violations
proc report_figures {label} {
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
      puts [format "eco: %s %s %s worst slack %.1f ps at %s" $label $corner $side \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  foreach kind {slew capacitance} {
    puts "eco: $label $kind violations [sta::max_${kind}_violation_count]"
  }
}

# Repair limits, setup and hold
# The margins are those of the base's repair after routing, so that new
# paths keep the base's slack, and ECO_SETUP_MARGIN or ECO_HOLD_MARGIN (ps)
# replace them for a trial.
proc eco_repair {} {
  set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $::env(ECO_SETUP_SLACK_MARGIN)}]
  set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::env(ECO_HOLD_SLACK_MARGIN)}]
  puts "eco: repair to setup margin $setup_margin ps, hold margin $hold_margin ps"
  repair_design -verbose
  set arguments {}
  append_env_var arguments SKIP_BUFFER_REMOVAL -skip_buffer_removal 0

  # Time changed nets on placement estimates
  # repair_timing takes the changed nets of a routed design from the
  # incremental router, which has no trees for the nets of a loaded database
  # (RSZ-0074). design_is_routed answers no while it runs, so the estimates
  # come from placement.
  rename design_is_routed eco_design_is_routed
  proc design_is_routed {args} {
    return 0
  }
  est::set_parasitics_src placement
  repair_timing -setup -setup_margin $setup_margin {*}$arguments -verbose
  repair_timing -hold -hold_margin $hold_margin {*}$arguments -verbose
  rename design_is_routed {}
  rename eco_design_is_routed design_is_routed
}

# Record the base cells from the dump of the base database
set base_masters [dict create]
set base_places [dict create]
set channel [open $::env(ECO_BASE_DUMP)]
foreach line [split [read $channel] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "inst"} {
    lassign $fields kind name master x y
    dict set base_masters $name $master
    dict set base_places $name [list $x $y]
  }
}
close $channel
set base_count [dict size $base_masters]

if {!$resume} {
  # Free the fill sites and start the incremental router
  remove_fillers
  source $::env(FASTROUTE_TCL)
  set before [net_pins]
  global_route -start_incremental

  # Apply the functional patch
  source $::env(ECO_PATCH)
  global_connect
  puts "eco: patch adds [llength $::eco_new_cells] cells and moves [llength $::eco_changed_endpoints] endpoints"

  # Place the new cells at the mean of what they connect to
  # Each pass moves every new cell to the mean of its placed neighbours and of
  # the other new cells as last placed, so that chains of new gates spread
  # between their ends.
  set dbu [$block getDbUnitsPerMicron]
  set new_set [dict create]
  foreach name $::eco_new_cells {
    dict set new_set $name 1
  }
  proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set core [$block getCoreArea]
  set estimate [dict create]
  foreach name $::eco_new_cells {
    dict set estimate $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  for {set pass 0} {$pass < 30} {incr pass} {
    set next [dict create]
    foreach name $::eco_new_cells {
      set inst [$block findInst $name]
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {$other_name eq $name} {
            continue
          }
          if {[dict exists $new_set $other_name]} {
            lassign [dict get $estimate $other_name] x y
          } else {
            lassign [inst_centre [$other getInst]] x y
          }
          lappend xs $x
          lappend ys $y
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {[llength $xs]} {
        dict set next $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      } else {
        dict set next $name [dict get $estimate $name]
      }
    }
    set estimate $next
  }
  dict for {name xy} $estimate {
    set inst [$block findInst $name]
    lassign $xy x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }

  # Trace a clock net back to its port or clock gate
  # Buffers and inverters of the tree are passed through.
  set root_cache [dict create]
  proc clock_root {net} {
    global root_cache
    set start [$net getName]
    if {[dict exists $root_cache $start]} {
      return [dict get $root_cache $start]
    }
    set root ""
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] {
          set root port:[$bterm getName]
        }
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set root inst:[$inst getName]
        break
      }
      if {![regexp {^(BUF|INV|CLKBUF|HB)} $master]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    dict set root_cache $start $root
    return $root
  }

  # Read the base chains
  set chains [dict create]
  set chain_of [dict create]
  set channel [open $::env(ECO_BASE_CHAINS)]
  foreach line [split [read $channel] "\n"] {
    # Names keep their backslashes, so the line is split by pattern, not as a list
    if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+([01])\s+(\S+)$} [string trim $line] -> index slot name inverting clock]} {
      continue
    }
    dict lappend chains $index [list $name $clock]
    if {![string match scan_out* $name]} {
      dict set chain_of $name $index
    }
  }
  close $channel
  set chain_count [dict size $chains]

  # Hang each new flop on its nearest neighbour's clock leaf and chain
  # The neighbour is the nearest flop of the same clock root. The new flop
  # takes the neighbour's clock and scan enable nets and enters the chain just
  # ahead of it, so the scan ports stay where they are.
  set flops {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_set $name] || [$inst findITerm SI] eq "NULL" || ![dict exists $chain_of $name]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      continue
    }
    lappend flops [list $inst [clock_root $clock_net] {*}[inst_centre $inst]]
  }
  foreach entry $::eco_new_flops {
    lassign $entry name root
    set flop [$block findInst $name]
    lassign [dict get $estimate $name] x y
    set best ""
    set best_distance ""
    foreach candidate $flops {
      lassign $candidate inst candidate_root cx cy
      if {$candidate_root ne $root} {
        continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 972 "eco: no placed flop on clock root $root for $name"
    }
    set neighbour [$best getName]
    set leaf [[$best findITerm CLK] getNet]
    if {[$leaf getFirstOutput] eq "NULL"} {
      utl::error FLW 973 "eco: $neighbour hangs on the clock port itself, not on a leaf of the tree"
    }
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    set scan_net [[$best findITerm SI] getNet]
    [$flop findITerm SI] connect $scan_net
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect [[$flop findITerm QN] getNet]

    set index [dict get $chain_of $neighbour]
    set members [dict get $chains $index]
    set at [lsearch -exact -index 0 $members $neighbour]
    dict set chains $index [linsert $members $at [list $name [lindex [lindex $members $at] 1]]]
    dict set chain_of $name $index
    puts [format "eco: %s on leaf %s, chain %d ahead of %s, %.1f um away" $name [$leaf getName] $index \
      $neighbour [expr {$best_distance / double($dbu)}]]
  }

  # Write the chain record
  set channel [open $::env(SCAN_CHAINS_FILE) w]
  puts $channel "# chain position instance inverting clock"
  puts $channel "# Names as in the database. Position 0 takes scan_in\[chain\], and an inverting link takes the QN of the position before."
  foreach index [lsort -integer [dict keys $chains]] {
    set position 0
    foreach member [dict get $chains $index] {
      lassign $member name clock
      puts $channel "$index $position $name [expr {$position > 0}] $clock"
      incr position
    }
  }
  close $channel
  if {[dict size $chains] != $chain_count} {
    utl::error FLW 974 "eco: [dict size $chains] chains, the base has $chain_count"
  }
  puts "eco: $chain_count chains written to $::env(SCAN_CHAINS_FILE)"

  # Legalize the new cells and route what changed
  legalize $::eco_new_cells
  set changed [destroy_changed_wires $before]
  puts "eco: $changed nets to route"
  global_route -end_incremental
  global_connect
  route_changed patch
  orfs_write_db $results/5_2_route_patch.odb
} else {
  set ::eco_new_cells [lmap inst [$block getInsts] {expr {[dict exists $base_masters [$inst getName]] ? [continue] : [$inst getName]}}]
  puts "eco: resumed from 5_2_route_patch.odb with [llength $::eco_new_cells] new cells"
}

# Repair on the extracted wires at both corners
# The incremental router starts first, since starting it moved the
# resizer's estimates back onto global routes.
set before [net_pins]
global_route -start_incremental
extract_all 5_2_route_patch
report_figures patched
eco_repair
legalize $::eco_new_cells
set changed [destroy_changed_wires $before]
puts "eco: $changed nets to route after repair"
global_route -end_incremental
global_connect
# Route again where the first route left violations
# The top's revision kept 216 of them and four opens around its new cells
# when repair changed no net, since no route followed.
# A resumed stage starts from the last route of the run before it.
set last patch
set repair_report $::env(REPORTS_DIR)/5_2_route_repair_drc.rpt
if {$resume && [file exists $repair_report] && [file mtime $repair_report] >= [file mtime $::env(REPORTS_DIR)/5_2_route_patch_drc.rpt]} {
  set last repair
}
set left [route_violations $last]
if {$changed > 0 || $left > 0 || [info exists ::env(ECO_REROUTE)]} {
  route_changed repair
  set last repair
}
set left [route_violations $last]
if {$left > 0} {
  utl::error FLW 976 "eco: the $last route left $left routing violations"
}
orfs_write_db $results/5_2_route.odb
file copy -force $results/$::env(ECO_BASE_SDC) $results/5_1_grt.sdc

# Count the changes against the base
set moved 0
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_masters $name]} {
    incr added
  } else {
    if {[dict get $base_masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {[dict get $base_places $name] ne [$inst getLocation]} {
      incr moved
    }
  }
}
puts "eco: $added cells added, $resized resized, $moved moved, of $base_count base cells with fill"
