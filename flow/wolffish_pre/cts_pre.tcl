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

# Place the port buffers at their pins
# The placer leaves a port's buffer near the logic that it drives or that
# feeds it; the top's view check found the wire from buffer to output port up
# to 149 um long (3802 ohm), and up to 24.7 fF of wire between an input port
# and its buffer (scan_in[17]). Either wire lies inside the top's timing view,
# which is timed from an ideal edge at an input and sees the chip's load only
# at an output's buffer, so neither the chip's driver nor its load is seen
# through that wire's resistance. At the pin, the long wire lies between the
# buffer and the logic, and is timed and repaired inside the engine. A port
# whose net has anything but one buffer on its far side is listed and left.
# The clock ports are buffered by the clock trunk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved {}
set left {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set direction [$bterm getIoType]
  if {$direction ni {INPUT OUTPUT} || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_rpt}} {
    continue
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] == ($direction eq "OUTPUT")} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1 || ![string match BUF* [[[lindex $buffers 0] getMaster] getName]]} {
    lappend left [$bterm getName]
    continue
  }
  set buffer [lindex $buffers 0]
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
puts [format "cts_pre: placed %d port buffers at their pins, the farthest %.1f um from its pin" [llength $moved] $farthest]
if {[llength $left]} {
  puts "cts_pre: [llength $left] ports without one buffer on the far side, left in place: [lsort -dictionary $left]"
}
