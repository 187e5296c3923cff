# ECO checks against the base database

set failures 0
proc report {ok item text} {
  global failures
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

# Load both databases
proc load_block {path} {
  if {![file exists $path]} {
    puts "FAIL load: $path is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set base [load_block $::env(ECO_BASE_ODB)]
set revision [load_block $::env(ECO_ODB)]
puts "check_eco: $::env(ECO_ODB) against $::env(ECO_BASE_ODB)"

# Compare the power grid shape by shape
proc grid_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
          set layer via:$via
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend shapes "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $shapes]
}
set base_grid [grid_shapes $base]
set revision_grid [grid_shapes $revision]
set lost 0
set gained 0
set base_index [dict create]
foreach shape $base_grid {
  dict incr base_index $shape
}
foreach shape $revision_grid {
  if {[dict exists $base_index $shape] && [dict get $base_index $shape] > 0} {
    dict incr base_index $shape -1
  } else {
    incr gained
  }
}
dict for {shape count} $base_index {
  incr lost $count
}
report [expr {$lost == 0 && $gained == 0}] grid \
  "[llength $revision_grid] supply shapes, $lost of the base's [llength $base_grid] missing, $gained added"

# Walk the clock tree from its ports
# Buffers, inverters and clock gates are tree cells, every other clocked pin
# is a sink.
proc clock_tree {block ports} {
  set cells [dict create]
  set leaf_of [dict create]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      puts "FAIL clock: no clock port $port"
      exit 1
    }
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|HB|CLKBUF|ICG)} $master] && $pin in {A CLK}} {
          if {![dict exists $cells [$inst getName]]} {
            dict set cells [$inst getName] $master
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
              }
            }
          }
        } else {
          dict set leaf_of [$inst getName]/$pin [$net getName]
        }
      }
    }
  }
  return [list $cells $leaf_of]
}
set ports $::env(ECO_CLOCK_PORTS)
lassign [clock_tree $base $ports] base_cells base_sinks
lassign [clock_tree $revision $ports] revision_cells revision_sinks
set added [lmap name [dict keys $revision_cells] {expr {[dict exists $base_cells $name] ? [continue] : $name}}]
set removed [lmap name [dict keys $base_cells] {expr {[dict exists $revision_cells $name] ? [continue] : $name}}]
report [expr {[llength $added] == 0 && [llength $removed] == 0}] clock_cells \
  "[dict size $revision_cells] tree cells, [llength $added] added [lrange $added 0 4], [llength $removed] removed [lrange $removed 0 4]"

# Every new sink must hang on a leaf net of the base tree
set base_leaves [dict create]
dict for {pin net} $base_sinks {
  dict set base_leaves $net 1
}
set new_sinks 0
set off_leaf {}
dict for {pin net} $revision_sinks {
  if {[dict exists $base_sinks $pin]} {
    continue
  }
  incr new_sinks
  if {![dict exists $base_leaves $net]} {
    lappend off_leaf "$pin on $net"
  }
}
set lost_sinks [lmap pin [dict keys $base_sinks] {expr {[dict exists $revision_sinks $pin] ? [continue] : $pin}}]
report [expr {[llength $off_leaf] == 0 && [llength $lost_sinks] == 0}] clock_leaves \
  "$new_sinks new sinks, [llength $off_leaf] off the base's leaves [lrange $off_leaf 0 4], [llength $lost_sinks] base sinks lost"

# Count the chains and trace each recorded one
proc chain_ports {block} {
  set count 0
  while {[$block findBTerm "scan_in\[$count\]"] ne "NULL" && [$block findBTerm "scan_out\[$count\]"] ne "NULL"} {
    incr count
  }
  return $count
}
set base_chains [chain_ports $base]
set revision_chains [chain_ports $revision]
report [expr {$base_chains == $revision_chains && $revision_chains > 0}] chain_count \
  "$revision_chains chains, the base has $base_chains"

# Follow a scan net through buffers to the next scan input or scan output
proc next_links {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [$inst getName]
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set records [dict create]
set channel [open $::env(ECO_CHAINS)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\d+)\s+(\d+)\s+(\S+)\s+[01]\s+\S+$} [string trim $line] -> index slot name]} {
    dict lappend records $index $name
  }
}
close $channel
set broken {}
set flops 0
dict for {index names} $records {
  set net [[$revision findBTerm "scan_in\[$index\]"] getNet]
  set traced {}
  for {set step 0} {$step <= [llength $names]} {incr step} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      lappend traced "?[llength $links]"
      break
    }
    set name [lindex $links 0]
    lappend traced $name
    if {[string match scan_out* $name]} {
      break
    }
    set net [[[$revision findInst $name] findITerm QN] getNet]
  }
  incr flops [expr {[llength $names] - 1}]
  if {$traced ne $names} {
    set at 0
    while {[lindex $traced $at] eq [lindex $names $at]} {
      incr at
    }
    lappend broken "chain $index at position $at: [lindex $traced $at] for [lindex $names $at]"
  }
}
report [expr {[llength $broken] == 0 && [dict size $records] > 0}] chain_trace \
  "[dict size $records] recorded chains, $flops flops, [llength $broken] differ from the record [lrange $broken 0 2]"

puts "check_eco: $failures failed"
exit [expr {$failures > 0}]
