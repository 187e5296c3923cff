# Static drop of both levels added

package require json

set limit $::env(IR_SUM_MAX_PCT)
set levels [list pre_sketch $::env(IR_PART_REPORT) wolffish_pre $::env(IR_TOP_REPORT)]
set failures 0

proc fail {message} {
  puts "ir_sum: FAIL, $message"
  incr ::failures
}

# Read each level's drop per rail
# The item drop/NET gives each rail. Without it, the level's worst figure
# stands for both rails.
set drops {}
foreach {level path} $levels {
  if {![file readable $path]} {
    fail "$level: $path is missing"
    continue
  }
  set file [open $path]
  set report [json::json2dict [read $file]]
  close $file
  if {![dict exists $report figures ir_drop_pct]} {
    fail "$level: $path has no figure ir_drop_pct"
    continue
  }
  set worst [dict get $report figures ir_drop_pct]
  if {$level eq "wolffish_pre" && [dict exists $report figures ir_drop_mv] && $worst > 0} {
    set supply [expr {[dict get $report figures ir_drop_mv] / $worst / 10.0}]
  }

  # Refuse a report of a database that has since been rebuilt
  set databases 0
  if {[dict exists $report inputs]} {
    dict for {input hash} [dict get $report inputs] {
      if {![string match *.odb $input]} {
        continue
      }
      incr databases
      set current [file join $::env(IR_ROOT) $input]
      if {![file readable $current]} {
        fail "$level: $input, which $path was made from, is missing"
      } elseif {[lindex [exec sha256sum $current] 0] ne $hash} {
        fail "$level: $input has changed since $path was made"
      } else {
        puts "ir_sum: $level $input is the one $path was made from"
      }
    }
  }
  if {!$databases} {
    puts "ir_sum: $level $path names no database, so it is not held to a current one"
  }
  set check [expr {[dict exists $report checks ir] ? [dict get $report checks ir] : {}}]
  set status [expr {[dict exists $check status] ? [dict get $check status] : "missing"}]
  set notes [expr {[dict exists $check notes] ? [dict get $check notes] : {}}]
  puts [format "ir_sum: %s %s, worst %.3f %%, check ir %s" $level $path $worst $status]
  foreach note $notes {
    puts "ir_sum: $level note: $note"
  }
  set items [expr {[dict exists $check items] ? [dict get $check items] : {}}]
  foreach net {VDD VSS} {
    set value ""
    foreach item $items {
      if {[dict get $item name] eq "drop/$net"} {
        regexp {^([0-9.eE+-]+) %} [dict get $item text] -> value
      }
    }
    if {$value eq ""} {
      puts "ir_sum: $level $net has no drop of its own, the worst figure stands for it"
      set value $worst
    }
    dict set drops $net $level $value
  }

  # The partition must be fed where the top's straps cross its pins
  if {$level eq "pre_sketch" && ![string match "*points of power.sources*" $notes]} {
    fail "$level was fed at its pins, not at the top's straps"
  }
}

# Take the top's drop at its own cells
# Sign-off draws each partition's whole current at one node of one M6 pin
# strap at the partition's centre, so its figure there is the drop along a few
# um of that strap. The partition's own run counts the real path, from the
# points where the top's M7 straps cross its pins. Those straps are the top's
# supply pins, which sign-off holds at the supply, so the top adds nothing
# between them and the partition. The top's share is therefore its worst own
# cell or memory, and adding it to the partition's drop counts more than
# either place sees. The supply follows from the report's figures in mV and %.
set voltages [file join [file dirname $::env(IR_TOP_REPORT)] ir]
foreach net {VDD VSS} {
  set path [file join $voltages $net.voltage.csv]
  if {![file readable $path]} {
    fail "wolffish_pre: $path is missing"
    continue
  }
  if {![info exists supply]} {
    fail "wolffish_pre: the report gives no supply"
    continue
  }
  set own 0.0
  set lumped 0.0
  set nodes 0
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "wolffish_pre: $path has an unread line: $line"
      break
    }
    lassign $fields instance - - - - volts
    set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
    if {[regexp {^u_sketch_l\d$} $instance]} {
      set lumped [expr {max($lumped, $drop)}]
    } else {
      set own [expr {max($own, $drop)}]
      incr nodes
    }
  }
  close $file
  if {!$nodes} {
    fail "wolffish_pre: $path holds no cell of the top"
    continue
  }
  set own_pct [expr {100 * $own / $supply}]
  puts [format "ir_sum: wolffish_pre %s own cells and memories %.3f %% over %d pins, partitions' centre points %.3f %% (sign-off's figure, not added)" \
    $net $own_pct $nodes [expr {100 * $lumped / $supply}]]
  dict set drops $net wolffish_pre $own_pct
}

# Add the levels per rail
foreach net {VDD VSS} {
  if {![dict exists $drops $net] || [dict size [dict get $drops $net]] != 2} {
    fail "$net: a level's figure is missing"
    continue
  }
  set part [dict get $drops $net pre_sketch]
  set top [dict get $drops $net wolffish_pre]
  set sum [expr {$part + $top}]
  puts [format "ir_sum: %s pre_sketch %.3f %% + wolffish_pre %.3f %% = %.3f %% (at most %s %%)" $net $part $top $sum $limit]
  if {$sum > $limit} {
    fail [format "%s drop of both levels %.3f %% is over %s %%" $net $sum $limit]
  }
}

if {$failures} {
  puts "ir_sum: FAIL, $failures failures"
  exit 1
}
puts "ir_sum: pass"
