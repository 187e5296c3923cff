# wolffish_pre clock trunk

# Propagate the register tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
source $::env(WOLFFISH_PRE_DIR)/partition_clock.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the loads of a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Return a pin's rising clock arrival at a corner, in ps
proc arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    return [expr {[dict get $corners $corner] * 1e12}]
  }
  error "clock trunk: no clock arrives at $pin_name"
}

# Return the mean slow arrival of a clock's registers, optionally of one unit
proc register_mean {clock {unit ""}} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if {$unit eq "" || [string match "$unit.*" [sta::get_full_name $pin]]} {
      lappend times [expr {[dict get $corners slow] * 1e12}]
    }
  }
  if {![llength $times]} {
    return [register_mean $clock]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Place a buffer at x y (um) between a net and new net, and return the new net
# The net must not take the buffer's name, or a SPEF reader takes its nodes
# (name:index) for pins of the buffer and drops the net's parasitics.
proc add_buffer {name master_name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Place buffers along a path of points, at most 55 um apart, and return the last one's output
proc buffer_run {prefix input points} {
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil($length / 55.0)))}]
  set net $input
  for {set k 1} {$k <= $count} {incr k} {
    set walk [expr {$length * $k / $count}]
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] x0 y0
      lassign [lindex $points $i] x1 y1
      set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$walk <= $step + 1e-6 || $i == [llength $points] - 1} {
        set share [expr {$step > 0 ? min(1.0, $walk / $step) : 1.0}]
        set x [expr {$x0 + ($x1 - $x0) * $share}]
        set y [expr {$y0 + ($y1 - $y0) * $share}]
        break
      }
      set walk [expr {$walk - $step}]
    }
    set net [add_buffer ${prefix}_$k BUFx12f_ASAP7_75t_L $x $y $net]
  }
  return $net
}

# Put a delay buffer in front of one input pin, and return the buffer's name
proc pad_input {iterm name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$iterm getInst] getLocation] x y
  set input [$iterm getNet]
  $iterm disconnect
  set output [add_buffer $name BUFx4_ASAP7_75t_L [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.27}] $input]
  $iterm connect $output
  return $name
}

# Resize a buffer to the size that brings a measured arrival nearest a target
# The measure is a command that returns the arrival at the slow corner.
proc resize_to {inst measure target} {
  set best {}
  foreach size {2 3 4 5 6f 8 10 12f 16f 24} {
    $inst swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
    estimate_parasitics -placement
    set time [{*}$measure]
    if {$best eq "" || abs($time - $target) < abs([lindex $best 1] - $target)} {
      set best [list $size $time]
    }
  }
  lassign $best size time
  $inst swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
  estimate_parasitics -placement
  return $best
}

# Split the tree's wide leaves
# The tree builder strings a few leaf clusters along the strip, with some
# registers 90 um from their buffer, which arrive up to 35 ps after the rest.
# A leaf whose sinks span more than 60 um is cut at its widest gap, and the
# eastern part gets a second buffer. Each buffer stands at the centre of its
# part. A part of one or two sinks would arrive early on its own buffer, so
# the cut is taken only where both parts keep three sinks or more.
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [net_loads $net] {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] < 2 || [lsearch -glob [lmap sink $sinks {[[lindex $sink 0] getInst] getName}] clkbuf_*] >= 0} {
    continue
  }
  set sinks [lsort -integer -index 1 $sinks]
  set span [expr {([lindex $sinks end 1] - [lindex $sinks 0 1]) / double($dbu)}]
  if {$span <= 60.0} {
    continue
  }
  if {[llength $sinks] < 6} {
    continue
  }
  set cut 3
  for {set i 3} {$i <= [llength $sinks] - 3} {incr i} {
    if {[lindex $sinks $i 1] - [lindex $sinks [expr {$i - 1}] 1] >
        [lindex $sinks $cut 1] - [lindex $sinks [expr {$cut - 1}] 1]} {
      set cut $i
    }
  }
  set halves [list [lrange $sinks 0 [expr {$cut - 1}]] [lrange $sinks $cut end]]
  set centres {}
  foreach group $halves {
    set x 0.0
    set y 0.0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 1] / double($dbu) / [llength $group]}]
      set y [expr {$y + [lindex $sink 2] / double($dbu) / [llength $group]}]
    }
    lappend centres [list $x $y]
  }
  lassign [lindex $centres 0] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  lassign [lindex $centres 1] x y
  set east [add_buffer [$inst getName]_east [[$inst getMaster] getName] $x $y [[$inst findITerm A] getNet]]
  foreach sink [lindex $halves 1] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $east
  }
  puts [format "clock trunk: %s split, sinks over %.1f um, %d and %d" [$inst getName] $span \
    [llength [lindex $halves 0]] [llength [lindex $halves 1]]]
  incr split
}
puts "clock trunk: $split wide leaves split"

# Move each far sink to the nearest leaf of its tree
# A sink that stands more than 60 um from its leaf buffer, and that the cut
# could not part from its leaf, joins the nearest other leaf buffer of the
# same tree. The tree builder put every leaf of a tree at one level. A lone
# register 81 um from its leaf had 60.6 ps of clock slew at TT.
proc tree_of {name} {
  regsub {_east$} [regsub {^clkbuf_leaf_[0-9]+_} $name ""] ""
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
set moved 0
foreach inst $leaves {
  lassign [$inst getLocation] x y
  set tree [tree_of [$inst getName]]
  foreach iterm [net_loads [[$inst findITerm Y] getNet]] {
    set sink [$iterm getInst]
    if {[string match clk* [$sink getName]]} {
      continue
    }
    lassign [$sink getLocation] sink_x sink_y
    set distance [expr {(abs($sink_x - $x) + abs($sink_y - $y)) / double($dbu)}]
    if {$distance <= 60.0} {
      continue
    }
    set best {}
    foreach other $leaves {
      if {$other eq $inst || [tree_of [$other getName]] ne $tree} {
        continue
      }
      lassign [$other getLocation] other_x other_y
      set reach [expr {(abs($sink_x - $other_x) + abs($sink_y - $other_y)) / double($dbu)}]
      if {$best eq "" || $reach < [lindex $best 1]} {
        set best [list $other $reach]
      }
    }
    if {$best eq "" || [lindex $best 1] >= $distance - 20.0} {
      continue
    }
    lassign $best other reach
    $iterm disconnect
    $iterm connect [[$other findITerm Y] getNet]
    puts [format "clock trunk: %s moved from %s (%.1f um) to %s (%.1f um)" [$sink getName] \
      [$inst getName] $distance [$other getName] $reach]
    incr moved
  }
}
puts "clock trunk: $moved far sinks moved"

# Find the register tree's root
# The tree builder drives its root from the port through wire buffers of its
# own, which the trunk replaces.
set port_net [[$block findBTerm clk_core] getNet]
set net $port_net
set wire_buffers {}
while {[llength [net_loads $net]] == 1 && [string match wire* [[[lindex [net_loads $net] 0] getInst] getName]]} {
  set inst [[lindex [net_loads $net] 0] getInst]
  lappend wire_buffers $inst
  set net [[$inst findITerm Y] getNet]
}
set root_loads [net_loads $net]
foreach iterm $root_loads {
  $iterm disconnect
}
foreach inst $wire_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "clock trunk: [llength $root_loads] register tree roots, [llength $wire_buffers] wire buffers taken out"

# Locate the port, the partition clock pins and the channels
proc centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
lassign [centre [[$block findBTerm clk_core] getBBox]] port_x port_y
set partitions {}
foreach entry $::partition_clock_pins {
  lassign $entry inst pin_name
  lassign [centre [[$inst findITerm $pin_name] getBBox]] x y
  set box [$inst getBBox]
  lappend partitions [list $inst $x $y [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set partitions [lsort -real -index 2 $partitions]
set south [lrange $partitions 0 1]
set north [lrange $partitions 2 3]
set channel_x [expr {([tcl::mathfunc::min [lindex $south 0 5] [lindex $south 1 5]] + \
  [tcl::mathfunc::max [lindex $south 0 3] [lindex $south 1 3]]) / 2.0}]
set channel_y [expr {([lindex $south 0 6] + [lindex $north 0 4]) / 2.0}]
set strip_y [expr {[lindex $south 0 4] - 2.75}]
puts [format "clock trunk: port at %.2f %.2f, vertical channel at x = %.2f, horizontal channel at y = %.2f, strip trunk at y = %.2f" \
  $port_x $port_y $channel_x $channel_y $strip_y]

# Run the trunk from the southwest pin to the foot of the vertical channel
# It climbs the west edge, west of the FIFO memories, and runs east along the
# strip's north edge.
set entry_x [expr {$port_x + 2.0}]
set entry_y [expr {$port_y + 1.0}]
set entry [add_buffer clk_core_entry BUFx12f_ASAP7_75t_L $entry_x $entry_y $port_net]
set foot [buffer_run clk_core_strip $entry [list [list $entry_x $entry_y] [list $entry_x $strip_y] [list $channel_x $strip_y]]]

# Branch to the southern partitions along the strip
set drivers {}
foreach partition $south {
  lassign $partition inst pin_x pin_y
  set name [$inst getName]
  set leaf [buffer_run clk_core_$name $foot [list [list $channel_x $strip_y] [list $pin_x $strip_y]]]
  [$inst findITerm clk_core] connect $leaf
  dict set drivers $name [[$leaf getFirstOutput] getInst]
}

# Climb the vertical channel to the centre cross and branch to the northern partitions
set cross [buffer_run clk_core_channel $foot [list [list $channel_x $strip_y] [list $channel_x $channel_y]]]
foreach partition $north {
  lassign $partition inst pin_x pin_y
  set name [$inst getName]
  set leaf [buffer_run clk_core_$name $cross [list [list $channel_x $channel_y] [list $pin_x $channel_y]]]
  [$inst findITerm clk_core] connect $leaf
  dict set drivers $name [[$leaf getFirstOutput] getInst]
}

# Tap the register tree at the foot of the channel
set register_tap [add_buffer clk_core_registers BUFx12f_ASAP7_75t_L $channel_x [expr {$strip_y - 1.08}] $foot]
foreach iterm $root_loads {
  $iterm connect $register_tap
}
set tap_buffer [$block findInst clk_core_registers]
global_connect
estimate_parasitics -placement

# Balance the partition clock pins
# A delay buffer goes in front of the driver of each pin that is earlier than
# the latest by more than half a buffer's delay.
set step 12.0
set pads 0
for {set pass 0} {$pass < 20} {incr pass} {
  set times {}
  dict for {name driver} $drivers {
    dict set times $name [arrival $name/clk_core slow]
  }
  set latest [tcl::mathfunc::max {*}[dict values $times]]
  set padded 0
  dict for {name time} $times {
    if {$latest - $time > 0.75 * $step} {
      set driver [dict get $drivers $name]
      set pad [pad_input [$driver findITerm A] clk_core_pad_$pads]
      incr pads
      incr padded
    }
  }
  if {!$padded} {
    break
  }
  estimate_parasitics -placement
  set step [expr {[arrival $pad/Y slow] - [arrival $pad/A slow]}]
}
puts "clock trunk: $pads delay buffers in the partition branches"

# Trim each partition's pin onto the latest by the size of its driver
dict for {name driver} $drivers {
  if {$latest - [dict get $times $name] > 2.0} {
    lassign [resize_to $driver [list arrival $name/clk_core slow] $latest] size time
    dict set times $name $time
  }
}
dict for {name time} $times {
  set driver [dict get $drivers $name]
  puts [format "clock trunk: %s clock pin at %.1f ps (slow), %.1f ps before the latest, driven by %s" \
    $name $time [expr {$latest - $time}] [[$driver getMaster] getName]]
}

# Buffer the report clock at its pin
# The pin lies about 110 um from the tree's root and the memories, and a
# chip's driver at the pin then drives that wire. The top's timing view is
# timed from an ideal edge at the pin and cannot see that driver's share, which
# put every clk_rpt arc of the view about 20 ps off the flat design at SS.
# clk_core has its entry buffer at its pin already.
set rpt_port [$block findBTerm clk_rpt]
set rpt_port_net [$rpt_port getNet]
set rpt_loads [net_loads $rpt_port_net]
lassign [centre [$rpt_port getBBox]] rpt_x rpt_y
set core [$block getCoreArea]
set rpt_x [expr {min(max($rpt_x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 3.0)}]
set rpt_y [expr {min(max($rpt_y, [$core yMin] / double($dbu) + 0.5), [$core yMax] / double($dbu) - 1.0)}]
set rpt_entry_net [add_buffer clk_rpt_entry BUFx12f_ASAP7_75t_L $rpt_x $rpt_y $rpt_port_net]
foreach iterm $rpt_loads {
  $iterm disconnect
  $iterm connect $rpt_entry_net
}
global_connect
estimate_parasitics -placement
puts [format "clock trunk: clk_rpt entry buffer at %.2f %.2f drives %d loads" $rpt_x $rpt_y [llength $rpt_loads]]

# Collect the ungated tree buffers of each clock as taps
# A memory is never clocked from a gated net, since its reads and writes
# don't follow the gates' enables.
set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![llength [net_loads $net]]} {
    continue
  }
  foreach clock {clk_core clk_rpt} {
    if {[string match "*net_*_$clock" [$net getName]]} {
      lassign [$inst getLocation] x y
      dict lappend taps $clock [list $net [arrival [$inst getName]/Y slow] $x $y]
    }
  }
}
set port [$block findBTerm clk_core]
lassign [centre [$port getBBox]] x y
dict lappend taps clk_core [list [$port getNet] 0.0 [expr {$x * $dbu}] [expr {$y * $dbu}]]
lassign [[$block findInst clk_rpt_entry] getLocation] x y
dict lappend taps clk_rpt [list $rpt_entry_net [arrival clk_rpt_entry/Y slow] $x $y]
dict for {clock list} $taps {
  puts "clock trunk: [llength $list] taps on $clock"
}

# Hang each memory on its clock's register tree
# A memory is clocked a planned lead ahead of the registers of its own unit,
# so that the 50 ps hold at its inputs is met by the tree and not by delay
# cells. Each memory pin gets its own buffer on the tap within 30 um whose
# predicted arrival is nearest the target, at 25 ps for the buffer and 0.7 ps/um
# of wire. The register tree is delayed after this, and the memories with it.
set lead_ps $::env(PRE_MEMORY_CLOCK_LEAD_PS)
set report_roots [net_loads $rpt_entry_net]
set count 0
foreach entry $::memory_clock_pins {
  lassign $entry inst pin_name clock
  set unit [lindex [split [$inst getName] .] 0]
  set target [expr {[register_mean $clock $unit] - $lead_ps}]
  lassign [centre [[$inst findITerm $pin_name] getBBox]] pin_x pin_y
  set best {}
  foreach tap [dict get $taps $clock] {
    lassign $tap net time x y
    set distance [expr {abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y)}]
    set predicted [expr {$time + 25.0 + 0.7 * $distance}]
    set cost [expr {abs($predicted - $target) + ($distance > 30.0 ? 1000.0 : 0.0)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $predicted $distance]
    }
  }
  lassign $best cost tap_net predicted distance
  set net [add_buffer memory_clock_$count BUFx4_ASAP7_75t_L $pin_x $pin_y $tap_net]
  [$inst findITerm $pin_name] connect $net
  puts [format "clock trunk: %s/%s on %s, %.1f um away, predicted %.1f ps for a target of %.1f ps" \
    [$inst getName] $pin_name [$tap_net getName] $distance $predicted $target]
  dict lappend memory_pins $clock [$inst getName]/$pin_name
  incr count
}
global_connect
estimate_parasitics -placement


# Delay the register tree to the partitions' registers
# The top's registers are aimed at the mean arrival of the partitions'
# registers, which is the mean pin arrival plus the partition's own mean
# insertion delay.
set pin_mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
set target [expr {$pin_mean + [lindex [dict get $::partition_insertion slow] 1]}]
set register_pads 0
for {set pass 0} {$pass < 60} {incr pass} {
  set mean [register_mean clk_core]
  if {$target - $mean <= 0.75 * $step} {
    break
  }
  set pad [pad_input [$tap_buffer findITerm A] clk_core_register_pad_$register_pads]
  incr register_pads
  estimate_parasitics -placement
  set step [expr {[arrival $pad/Y slow] - [arrival $pad/A slow]}]
}
lassign [resize_to $tap_buffer [list register_mean clk_core] $target] size mean
puts [format "clock trunk: top registers at %.1f ps (slow) for a target of %.1f ps, %d delay buffers of %.1f ps, tap BUFx%s" \
  $mean $target $register_pads $step $size]


# Delay the report clock's registers behind its memories
# Its pin is next to the FIFO, so no tap of its own tree is early enough for
# the memories' write side. They hang on the entry buffer's net, and the
# registers follow them by the planned lead.
set memory_time [tcl::mathfunc::max {*}[lmap pin [dict get $memory_pins clk_rpt] {arrival $pin slow}]]
set report_pads 0
for {set pass 0} {$pass < 20} {incr pass} {
  set mean [register_mean clk_rpt u_fifo]
  if {$memory_time + $lead_ps - $mean <= 0.75 * $step} {
    break
  }
  foreach iterm $report_roots {
    set pad [pad_input $iterm clk_rpt_register_pad_$report_pads]
    incr report_pads
  }
  estimate_parasitics -placement
}
puts [format "clock trunk: report registers of u_fifo at %.1f ps (slow), %.1f ps after the latest memory, %d delay buffers" \
  $mean [expr {$mean - $memory_time}] $report_pads]

# Time the built tree
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(PRE_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold
repair_timing_helper
detailed_placement
estimate_parasitics -placement
source $::env(WOLFFISH_PRE_DIR)/report_clock.tcl
