# Netlist dump for the functional patch

read_db $::env(ECO_DUMP_ODB)
set block [ord::get_db_block]
set channel [open $::env(ECO_DUMP_FILE) w]

# Write ports, cells and pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  puts $channel [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]] "\t"]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $channel [join [list inst [$inst getName] [$master getName] $x $y] "\t"]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $channel [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] \
      [expr {$net eq "NULL" ? "" : [$net getName]}]] "\t"]
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    puts $channel [join [list special [$net getName]] "\t"]
  }
}
close $channel
puts "eco dump: [llength [$block getInsts]] cells of $::env(ECO_DUMP_ODB) in $::env(ECO_DUMP_FILE)"
