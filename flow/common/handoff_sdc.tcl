# Hand-off constraints

source [file join [file dirname [info script]] handoff_timing.tcl]
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_SDC)

# Load the corners with the final database and its extraction
# The clock gates are read as sign-off reads them, or the shift mode's mean
# arrival would leave out every gated register.
source [file join [file dirname [info script]] gate_liberty.tcl]
foreach corner $::env(CORNERS) {
  set key [string toupper $corner]_LIB_FILES
  set ::env($key) [lmap library $::env($key) { gate_liberty_copy $library $::env(HANDOFF_SCRATCH) }]
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}
puts "handoff_sdc: [file tail $::env(HANDOFF_ODB)] with [file tail $::env(HANDOFF_SPEF)] at $::env(CORNERS)"

# Read the hand-off constraints back on the same database
# Both sessions load every corner, so any difference in an endpoint's slack
# comes from the constraints alone.
if {[info exists ::env(HANDOFF_CHECK)]} {
  set derates [handoff::record_derates {read_sdc $out}]
  handoff::analysis_settings
  set file [open $::env(HANDOFF_SLACKS).derates]
  set source_derates [read $file]
  close $file
  if {[lsort -stride 2 $derates] ne [lsort -stride 2 $source_derates]} {
    puts "handoff_sdc: FAIL $mode [file tail $out] derates differ from the source"
    exit 1
  }
  puts "handoff_sdc: $mode [file tail $out] holds the source's [dict size $derates] derate entries"
  set expected [handoff::read_slacks $::env(HANDOFF_SLACKS)]
  set found [handoff::endpoint_slacks $::env(CORNERS)]
  set worst 0.0
  set differing 0
  dict for {key slack} $expected {
    if {![dict exists $found $key]} {
      puts "handoff_sdc: FAIL $mode no [join $key { }] after the read-back"
      exit 1
    }
    set difference [expr {abs([dict get $found $key] - $slack)}]
    set worst [expr {max($worst, $difference)}]
    if {$difference > 0.01} {
      incr differing
    }
  }
  if {$differing || [dict size $found] != [dict size $expected]} {
    puts "handoff_sdc: FAIL $mode $differing endpoint slacks differ, [dict size $found] against [dict size $expected] entries"
    exit 1
  }
  puts [format "handoff_sdc: %s [file tail $out] times %d endpoint entries as the source, largest difference %.3f ps" \
    $mode [dict size $found] $worst]
  exit 0
}

# Read the source constraints as sign-off reads them
# The flow sets SCAN_PORTS_FREE so that repair times the test ports. Drop it
# here, or the functional mode would be handed over with both ports free.
unset -nocomplain ::env(SCAN_PORTS_FREE)
set ::clock_tree_built 1
set source_derates [handoff::record_derates {uplevel #0 [list source $::env(HANDOFF_SOURCE_SDC)]}]
handoff::analysis_settings
puts "handoff_sdc: read [file tail $::env(HANDOFF_SOURCE_SDC)], [dict size $source_derates] derate entries"
# Report each port budget's reference register
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin_name
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
  set offsets {}
  foreach corner $::env(CORNERS) {
    set offset [expr {([dict get $arrivals $clock $corner] - [dict get $means $corner]) * 1e12}]
    lappend offsets [format "%s %+.1f" $corner $offset]
  }
  puts "handoff_sdc: $mode $clock reference $pin_name, from the mean arrival (ps): [join $offsets {, }]"
}

# Write the constraints
file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 6 $out
puts "handoff_sdc: wrote $out"

# Add any derate that write_sdc left out
# write_sdc drops a derate of exactly 1 and may merge others, so each entry
# of the source is compared with what the file states.
set written [handoff::file_derates $out]
set missing [dict filter $source_derates script {key value} {
  expr {![dict exists $written $key] || [dict get $written $key] != $value}
}]
if {[dict size $missing]} {
  set file [open $out a]
  puts $file "# Derates that write_sdc leaves out"
  dict for {key value} $missing {
    puts $file [handoff::derate_line $key $value]
  }
  close $file
  puts "handoff_sdc: added [dict size $missing] derate entries"
}

# Check the derates of the file against the source
set written [handoff::file_derates $out]
if {[lsort -stride 2 $written] ne [lsort -stride 2 $source_derates]} {
  puts "handoff_sdc: FAIL $mode derates differ, source [lsort -stride 2 $source_derates], file [lsort -stride 2 $written]"
  exit 1
}
puts "handoff_sdc: $mode derates match the source, [dict size $written] entries"

# Refuse a file that still reads another one
set file [open $out]
set text [read $file]
close $file
if {[regexp -line {^\s*(source|read_sdc|include)\s.*$} $text line]} {
  puts "handoff_sdc: FAIL $out reads another file: $line"
  exit 1
}

# Keep every endpoint's slack for the read-back
handoff::write_slacks $::env(HANDOFF_SLACKS) $::env(CORNERS)
set file [open $::env(HANDOFF_SLACKS).derates w]
puts $file $source_derates
close $file
puts "handoff_sdc: wrote $::env(HANDOFF_SLACKS)"
