# Flat timing across the hierarchy

set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORT_DIR)
set unread_max $::env(FLAT_UNREAD_MAX)
set insertion_max $::env(FLAT_INSERTION_PS)
set skew_max $::env(FLAT_SKEW_PS)
set failures 0
file mkdir $report_dir
puts "flat: corner $corner, one corner in this session"

proc fail {message} {
  puts "flat: FAIL, $message"
  incr ::failures
}

# Check the inputs
set inputs [dict create \
  top_netlist $::env(FLAT_TOP_NETLIST) partition_netlist $::env(FLAT_PART_NETLIST) \
  top_spef $::env(FLAT_TOP_SPEF) partition_spef $::env(FLAT_PART_SPEF) sdc $::env(FLAT_SDC)]
dict for {role path} $inputs {
  if {[file readable $path]} {
    puts "flat: $role $path"
  } else {
    fail "$role $path is missing"
  }
}
foreach lib $::env(FLAT_LIBS) {
  if {![file readable $lib]} {
    fail "library $lib is missing"
  }
}
if {$failures} {
  exit 1
}

# Read the corner's libraries
# The memories have only a typical view, read at both corners with the SDC's
# own 10% derate.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
puts "flat: [llength $::env(FLAT_LIBS)] libraries read"

# Link the top with the partition's netlist for every instance
read_verilog [dict get $inputs partition_netlist]
read_verilog [dict get $inputs top_netlist]
link_design wolffish_pre
set partitions [lsort [lmap cell [get_cells -filter "ref_name == pre_sketch" *] { get_full_name $cell }]]
puts "flat: linked wolffish_pre, partitions $partitions"
if {[llength $partitions] != 4} {
  fail "[llength $partitions] partition instances found, 4 expected"
  exit 1
}

# Read the parasitics
# The partition's SPEF goes to every instance, and its side of each port net
# is stitched into the top's nets.
source [file join [file dirname [info script]] spef_stitch.tcl]
set partition_spef [dict get $inputs partition_spef]
set unread 0
foreach partition $partitions {
  set count [read_counted -path $partition $partition_spef]
  puts "flat: read $partition_spef for $partition, $count unread"
  incr unread $count
}
set stitched_spef $report_dir/wolffish_pre_stitched.spef
lassign [stitch_spef [dict get $inputs top_spef] $partition_spef $stitched_spef] joined port_nets shared
puts "flat: stitched $joined partition pins of the top's nets, $port_nets port nets, $shared shared by two ports"
set count [read_counted $stitched_spef]
puts "flat: read $stitched_spef, $count unread"
incr unread $count

# Constrain as in the top's SDC
# The flow leaves the scan ports free, but the functional mode is signed off
# with both held at 0, so the flow's setting must not leak in here.
unset -nocomplain ::env(SCAN_PORTS_FREE)
set ::clock_tree_built 1
set_cmd_units -time ps -capacitance fF
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_operating_conditions -analysis_type on_chip_variation

# Choose the port budgets' reference registers as sign-off does
# Sign-off times the top with the partitions and memories as macros, whose
# registers take no part in the mean clock arrival. Here the partitions are
# flat, so their registers are left out while the SDC is read. Counted in,
# they moved the reference of clk_core into u_sketch_l2, and hold at a chain
# input of the top missed by 6.8 ps at SS against sign-off's reference.
rename ::source ::flat_source
proc ::source {args} {
  set result [uplevel 1 [list ::flat_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [namespace which ::clock_arrival::all_latencies] eq ""} {
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [::clock_arrival::all_latencies [concat $skip fakeregfile_128x64 fakeram_256x64]] {
        dict for {pin corners} $pins {
          if {[lsearch -exact $::partitions [lindex [split [get_full_name $pin] /] 0]] < 0} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
  }
  return $result
}
source [dict get $inputs sdc]
rename ::source {}
rename ::flat_source ::source
if {[namespace which ::clock_arrival::all_latencies] eq ""} {
  fail "the SDC read no helper of the port budgets"
  exit 1
}
rename ::clock_arrival::latencies {}
rename ::clock_arrival::all_latencies ::clock_arrival::latencies
set_propagated_clock [all_clocks]
puts "flat: constrained by [dict get $inputs sdc]"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock name
  puts "flat: $clock budgets count from $name"
}

# Count drivers without parasitics
# A driver whose net has no load has no wire either, and is left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare 0
set partial 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -filter "direction == input" -of_objects $net]}]
  if {$section eq "partially" || [llength $loads] > 0} {
    if {$section eq "partially"} {
      incr partial
    } else {
      incr bare
    }
    puts "flat: no parasitics ($section) at $name"
  }
}
puts "flat: $unread SPEF entries unread, $bare loaded drivers without parasitics, $partial partially annotated"
if {$unread + $bare + $partial > $unread_max} {
  fail "[expr {$unread + $bare + $partial}] nets unread or without parasitics, at most $unread_max"
}

proc describe {path} {
  format "%+.1f ps, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Report slack over the whole hierarchy
# Setup is judged at the slow corner only, hold at every corner.
set sides [expr {$::env(FLAT_SETUP) ? {max min} : {min}}]
foreach side $sides {
  set check [dict get {max setup min hold} $side]
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
  puts [format "flat: %s %s WNS %+.1f ps, TNS %.1f ps, %d failing endpoints" $corner $check $wns $tns $failing]
  if {$wns < 0} {
    fail [format "%s %s slack %.1f ps" $corner $check $wns]
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 \
    -fields {slew cap fanout} > $report_dir/$check.rpt
}

# Report the worst paths inside, into and out of each partition
# Each search keeps the worst path to every endpoint, and its paths are gone
# once the next search runs. The worst path inside is taken from the
# design's worst endpoints when it is among them. A top port's budget can
# hide the worst hop between registers, so the first path that starts (into)
# or ends (out of) at a register is reported as well.
proc first_path {paths test} {
  foreach path $paths {
    if {[apply $test $path]} {
      return $path
    }
  }
  return ""
}

proc show {check direction partition path} {
  global corner report_dir
  if {$path eq ""} {
    fail "no $check path $direction $partition"
    return
  }
  puts "flat: $corner $check $direction $partition [describe $path]"
  sta::redirect_file_begin $report_dir/${check}_${direction}_$partition.rpt
  sta::report_path_end $path
  sta::redirect_file_end
}

set from_register {path { string match */* [get_full_name [get_property $path startpoint]] }}
set to_register {path { string match */* [get_full_name [get_property $path endpoint]] }}
set count {-group_path_count 1000 -endpoint_path_count 1 -sort_by_slack}
foreach side $sides {
  set check [dict get {max setup min hold} $side]
  set worst_ends [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
  set searched {}
  foreach partition $partitions {
    set inside [list path [format {
      expr {[string match %1$s/* [get_full_name [get_property $path startpoint]]] &&
            [string match %1$s/* [get_full_name [get_property $path endpoint]]]}
    } $partition]]
    set path [first_path $worst_ends $inside]
    if {$path eq ""} {
      lappend searched $partition
    } else {
      show $check inside $partition $path
    }
  }
  foreach partition $searched {
    set cells [get_cells $partition/*]
    show $check inside $partition [lindex [find_timing_paths -path_delay $side -from $cells -to $cells {*}$count] 0]
  }
  foreach partition $partitions {
    set entries {}
    foreach pin [get_pins -filter "direction == input" $partition/*] {
      if {[get_full_name $pin] ne "$partition/clk_core"} {
        lappend entries $pin
      }
    }
    set paths [find_timing_paths -path_delay $side -through $entries {*}$count]
    show $check into $partition [lindex $paths 0]
    show $check into_hop $partition [first_path $paths $from_register]
    set paths [find_timing_paths -path_delay $side -through [get_pins -filter "direction == output" $partition/*] {*}$count]
    show $check out_of $partition [lindex $paths 0]
    show $check out_of_hop $partition [first_path $paths $to_register]
  }
}

# Report clock insertion and skew from the clk_core pin
# Each register counts with its latency midway between early and late, as in
# sign-off. Memories are clocked ahead on purpose and are left out, and so
# are clock gates.
if {[namespace which ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}
set latencies [::clock_arrival::latencies {fakeregfile_128x64 fakeram_256x64}]
if {![dict exists $latencies clk_core]} {
  fail "clk_core reaches no register"
  exit 1
}
set groups [dict create top {}]
dict for {pin corners} [dict get $latencies clk_core] {
  set name [get_full_name $pin]
  set group [expr {[regexp {^(u_sketch_l\d)/} $name -> level] ? $level : "top"}]
  dict lappend groups $group [expr {[lindex [dict values $corners] 0] * 1e12}]
}
set all {}
dict for {group times} $groups {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "flat: %s clock %s, %d registers, insertion min %.1f mean %.1f max %.1f ps" \
    $corner $group [llength $times] $low $mean $high]
  lappend all {*}$times
}
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
puts [format "flat: %s clock hierarchy, %d registers, insertion min %.1f max %.1f ps (at most %s), skew %.1f ps (at most %s)" \
  $corner [llength $all] $low $high $insertion_max [expr {$high - $low}] $skew_max]
if {$high > $insertion_max} {
  fail [format "insertion %.1f ps over %s ps" $high $insertion_max]
}
if {$high - $low > $skew_max} {
  fail [format "skew %.1f ps over %s ps" [expr {$high - $low}] $skew_max]
}

if {$failures} {
  puts "flat: $corner FAIL, $failures failures"
  exit 1
}
puts "flat: $corner pass"
