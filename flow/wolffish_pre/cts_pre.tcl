# wolffish_pre clock pins before the tree

# Free the partitions' and memories' clock pins
# Left connected, the tree builder puts the partitions and memories on one
# macro tree of their own. The partitions are reached by the trunk and the
# memories are hung on the register tree once it is built.
set ::partition_clock_pins {}
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set entry [list $inst [[$iterm getMTerm] getName] [$net getName]]
    if {[[$iterm getMTerm] getName] eq "clk_core" && [$net getName] eq "clk_core"} {
      lappend ::partition_clock_pins $entry
    } else {
      lappend ::memory_clock_pins $entry
    }
    $iterm disconnect
  }
}
puts "cts_pre: freed [llength $::partition_clock_pins] partition and [llength $::memory_clock_pins] memory clock pins"
if {[llength $::partition_clock_pins] != 4} {
  error "cts_pre: expected four partition clock pins on clk_core"
}

# Place the output buffers at their pins
# The placer leaves a port's last buffer near the logic that feeds it; the
# top's view check found the wire from buffer to port up to 149 um long
# (3802 ohm). That wire lies inside the top's timing view, which sees the
# chip's load only at the buffer. At the pin, the long wire comes before the
# buffer and is timed and repaired inside the engine. A port driven by
# anything but one buffer is listed and left.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved {}
set left {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
    lappend left [$bterm getName]
    continue
  }
  set buffer [lindex $drivers 0]
  set pin [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend moved [list $buffer $bterm]
}
detailed_placement
set farthest 0
foreach entry $moved {
  lassign $entry buffer bterm
  $buffer setPlacementStatus FIRM
  set pin [$bterm getBBox]
  set box [$buffer getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2) + \
    abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "cts_pre: placed %d output buffers at their pins, the farthest %.1f um from its pin" [llength $moved] $farthest]
if {[llength $left]} {
  puts "cts_pre: [llength $left] outputs not driven by one buffer, left in place: [lsort -dictionary $left]"
}
