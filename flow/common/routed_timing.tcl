# Routed timing of one mode and corner

set mode $::env(ROUTED_MODE)
set corner $::env(ROUTED_CORNER)
set libraries $::env(ROUTED_LIBS)
puts "routed: $mode $corner, one corner in this session"

# Check the inputs
foreach path [list $::env(ROUTED_ODB) $::env(ROUTED_SPEF) $::env(ROUTED_SDC) {*}$libraries] {
  if {![file readable $path]} {
    puts "routed: FAIL, $path is missing"
    exit 1
  }
}

# Read the corner's libraries, the database and its extraction
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ROUTED_ODB)
read_spef $::env(ROUTED_SPEF)

# Read the mode's constraints on the extracted wires
# The port budgets' reference register is chosen here, from this corner's
# arrivals, as sign-off chooses it. The flow's SCAN_PORTS_FREE must not reach
# the functional mode.
unset -nocomplain ::env(SCAN_PORTS_FREE)
set ::clock_tree_built 1
read_sdc $::env(ROUTED_SDC)
set_propagated_clock [all_clocks]
foreach {name pin} [array get ::clock_arrival::chosen] {
  puts "routed: $mode $corner port budgets of [lindex [split $name ,] 0] from [lindex [split $name ,] 1]"
}

# Report worst slack, total and failing endpoints
# A search frees the paths of the one before it, so the worst path is read
# out first.
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  if {$path eq ""} {
    puts "routed: FAIL, no $check path"
    exit 1
  }
  set slack [get_property $path slack]
  set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $end slack]}]
    incr failing
  }
  puts [format "routed: %s %s %s worst slack %.1f ps, total %.1f ps over %d endpoints, %s" \
    $mode $corner $check $slack $total $failing $ends]
}
