# pre_sketch memory clocks before the tree

# Free the memory clock pins
# Left connected, the tree builder clocks the memories from a macro tree of
# their own, well apart from their rows. They are hung on the register tree
# after it is built.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    lappend ::memory_clock_pins [list $inst $name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts_pre: freed [llength $::memory_clock_pins] memory clock pins"

# Place the output buffers at their pins
# The placer leaves a port's buffer near the register that feeds it, up to
# 83 um from the pin. The wire after the buffer then lies inside the
# partition's timing view, which sees the top's load only at the buffer and
# so misses that wire's resistance. At the pin, the long wire comes before
# the buffer and is timed and repaired inside the partition.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved {}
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
    error "cts_pre: [$bterm getName] is not driven by one buffer"
  }
  set buffer [lindex $drivers 0]
  set pin [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend moved $buffer
}
detailed_placement
foreach buffer $moved {
  $buffer setPlacementStatus FIRM
}
puts "cts_pre: placed [llength $moved] output buffers at their pins"
