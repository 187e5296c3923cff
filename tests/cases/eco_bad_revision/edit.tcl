# Revision that breaks the ECO rules

read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Give the first new flop a clock buffer of its own
set flop [$block findInst $::env(ECO_BAD_FLOP)]
if {$flop eq "NULL"} {
  utl::error FLW 991 "eco bad revision: no flop $::env(ECO_BAD_FLOP)"
}
set clock_pin [$flop findITerm CLK]
set leaf [$clock_pin getNet]
set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] eco_bad_clock_buffer]
set branch [odb::dbNet_create $block eco_bad_clock_branch]
[$buffer findITerm A] connect $leaf
$clock_pin disconnect
$clock_pin connect $branch
[$buffer findITerm Y] connect $branch
$buffer setLocation {*}[$flop getLocation]
$buffer setPlacementStatus PLACED

# Drop one supply strap
set strap [lindex [[lindex [[$block findNet VDD] getSWires] 0] getWires] end]
odb::dbSBox_destroy $strap

# Cut chain 3 after its fifth flop
set cut ""
set channel [open $::env(ECO_CHAINS)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^3\s+5\s+(\S+)\s} $line -> cut]} {
    break
  }
}
close $channel
[[$block findInst $cut] findITerm SI] disconnect

# Drop the last chain's output port
set last 0
while {[$block findBTerm "scan_out\[[expr {$last + 1}]\]"] ne "NULL"} {
  incr last
}
odb::dbBTerm_destroy [$block findBTerm "scan_out\[$last\]"]

write_db $::env(ECO_BAD_ODB)
puts "eco bad revision: clock buffer on $::env(ECO_BAD_FLOP), one VDD shape removed, chain 3 cut at $cut, scan_out\[$last\] removed"
