# Hand-off views against flat timing

set level $::env(VIEWS_LEVEL)
set session $::env(VIEWS_SESSION)
set corner $::env(VIEWS_CORNER)
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
set report_dir $::env(VIEWS_REPORT_DIR)
set optimism_max $::env(VIEWS_OPTIMISM_PS)
set pessimism_max $::env(VIEWS_PESSIMISM_PS)
set failures 0
file mkdir $report_dir
puts "views: $level, $session session, $corner $check"

proc fail {message} {
  puts "views: FAIL, $message"
  incr ::failures
}

# Check the inputs
set inputs [dict create view $::env(VIEWS_LIB) sdc $::env(VIEWS_SDC) \
  top_netlist $::env(VIEWS_TOP_NETLIST) top_spef $::env(VIEWS_TOP_SPEF)]
if {$session ne "view"} {
  dict set inputs partition_netlist $::env(VIEWS_PART_NETLIST)
  dict set inputs partition_spef $::env(VIEWS_PART_SPEF)
}
if {$session eq "flat"} {
  dict set inputs view_figures $report_dir/view_$corner.txt
}
if {$session eq "engine"} {
  dict set inputs drive_slews $report_dir/drive_$corner.txt
}
dict for {role path} $inputs {
  if {[file readable $path]} {
    puts "views: $role $path"
  } else {
    fail "$role $path is missing"
  }
}
foreach lib $::env(VIEWS_LIBS) {
  if {![file readable $lib]} {
    fail "library $lib is missing"
  }
}
if {$failures} {
  exit 1
}

# Return the pins of a view with their arcs
# Each pin maps to {direction arcs}, each arc to {type related tables}, and
# each table name to {index_1 index_2 values variables}, with the variables
# of its template. Inside a timing group every line must be one of these, so
# that no figure is left unread.
proc read_view {path cell} {
  set file [open $path]
  set templates {}
  set template_indexes {}
  set pins {}
  set groups {}
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    set group [lindex $groups end 0]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> name argument]} {
      lappend groups [list $name $argument]
      switch -- $name {
        pin {
          set pin $argument
          dict set pins $pin [dict create direction "" arcs {} capacitance {0 0}]
        }
        timing {
          set arc [dict create type "" related "" tables {}]
        }
        lu_table_template {
          dict set templates $argument {}
        }
        default {
          if {$group eq "timing"} {
            set table $name
            if {$argument ne "scalar" && ![dict exists $templates $argument]} {
              error "$path line $number: template $argument is not defined"
            }
            set variables [expr {$argument eq "scalar" ? {} : [dict get $templates $argument]}]
            set indexes [expr {[dict exists $template_indexes $argument] ? [dict get $template_indexes $argument] : {{} {}}}]
            dict set arc tables $table [list {*}$indexes {} $variables]
          }
        }
      }
    } elseif {$line eq "\}"} {
      switch -- $group {
        timing {
          set arcs [dict get $pins $pin arcs]
          dict set pins $pin arcs [lappend arcs $arc]
        }
        pin {
          set pin ""
        }
      }
      set groups [lrange $groups 0 end-1]
    } elseif {$group eq "timing"} {
      if {[regexp {^related_pin\s*:\s*"([^"]+)"\s*;$} $line -> related]} {
        dict set arc related $related
      } elseif {[regexp {^timing_type\s*:\s*(\w+)\s*;$} $line -> type]} {
        dict set arc type $type
      } elseif {![regexp {^timing_sense\s*:\s*\w+\s*;$} $line]} {
        error "$path line $number: '$line' is not read"
      }
    } elseif {[lindex $groups end-1 0] eq "timing"} {
      if {![regexp {^(index_1|index_2|values)\s*\((.*)\)\s*;$} $line -> key text]} {
        error "$path line $number: '$line' is not read"
      }
      set numbers [split [string map {"\"" "" " " "" "\\" ""} $text] ,]
      foreach value $numbers {
        if {![string is double -strict $value]} {
          error "$path line $number: '$value' is no number"
        }
      }
      set entry [dict get $arc tables $table]
      lset entry [lsearch -exact {index_1 index_2 values} $key] $numbers
      dict set arc tables $table $entry
    } elseif {$group eq "lu_table_template" && [regexp {^variable_\d\s*:\s*(\w+)\s*;$} $line -> variable]} {
      set template [lindex $groups end 1]
      dict set templates $template [concat [dict get $templates $template] $variable]
    } elseif {$group eq "lu_table_template" && [regexp {^index_([12])\s*\((.*)\)\s*;$} $line -> axis text]} {
      # Keep the template's axes for tables that give none of their own
      set template [lindex $groups end 1]
      if {![dict exists $template_indexes $template]} {
        dict set template_indexes $template {{} {}}
      }
      set numbers [split [string map {"\"" "" " " "" "\\" ""} $text] ,]
      dict set template_indexes $template [lreplace [dict get $template_indexes $template] [expr {$axis - 1}] [expr {$axis - 1}] $numbers]
    } elseif {$group eq "pin" && [regexp {^direction\s*:\s*(\w+)\s*;$} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {$group eq "pin" && [regexp {^capacitance\s*:\s*([-0-9.eE+]+)\s*;$} $line -> value]} {
      dict set pins $pin capacitance [list $value $value]
    } elseif {$group eq "pin" && [regexp {^rise_capacitance_range\s*\(\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\)\s*;$} $line -> low high]} {
      dict set pins $pin capacitance [list $low $high]
    }
  }
  close $file
  if {[llength $groups]} {
    error "$path ends inside [lindex $groups end 0]"
  }
  if {![dict size $pins]} {
    error "$path has no pins of $cell"
  }
  return $pins
}

# Read the view and list its pins with data arcs
# The clock pin's arcs give only its tree's insertion, which the clock
# report holds to its limits.
if {[catch {read_view [dict get $inputs view] $level} view_pins]} {
  fail "read_view: $view_pins"
  exit 1
}
set data_types {setup_rising hold_rising setup_falling hold_falling rising_edge falling_edge combinational}
set arc_pins {}
dict for {pin record} $view_pins {
  set types [lsort -unique [lmap arc [dict get $record arcs] { dict get $arc type }]]
  foreach type $types {
    if {$type ni $data_types && ![string match *_clock_tree_path $type]} {
      fail "$pin has an arc of type $type, which this check does not read"
    }
  }
  if {[llength [lmap type $types { if {$type in $data_types} { set type } else continue }]]} {
    dict set arc_pins $pin [dict get $record direction]
  }
}
puts "views: [dict size $view_pins] pins in the view, [dict size $arc_pins] with data arcs"
if {![dict size $arc_pins]} {
  fail "the view has no data arcs"
  exit 1
}

# Read the corner's libraries
suppress_msg 1212
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
if {$session eq "view"} {
  read_liberty [dict get $inputs view]
}
puts "views: [llength $::env(VIEWS_LIBS)] libraries read"

# Link the design
# The view session links the top with the partition's view, the others
# link the partition's netlist into every instance.
if {$session ne "view"} {
  read_verilog [dict get $inputs partition_netlist]
}
read_verilog [dict get $inputs top_netlist]
link_design wolffish_pre
set instances [lsort [lmap cell [get_cells -filter "ref_name == pre_sketch" *] { get_full_name $cell }]]
puts "views: linked wolffish_pre, partitions $instances"
if {[llength $instances] != 4} {
  fail "[llength $instances] partition instances found, 4 expected"
  exit 1
}

# Read the parasitics
source [file join [file dirname [info script]] spef_stitch.tcl]
set unread 0
if {$session eq "view"} {
  incr unread [read_counted [dict get $inputs top_spef]]
} else {
  set partition_spef [dict get $inputs partition_spef]
  foreach instance $instances {
    incr unread [read_counted -path $instance $partition_spef]
  }
  set stitched_spef $report_dir/wolffish_pre_stitched_$corner.spef
  lassign [stitch_spef [dict get $inputs top_spef] $partition_spef $stitched_spef] joined
  puts "views: stitched $joined partition pins of the top's nets"
  incr unread [read_counted $stitched_spef]
}
puts "views: $unread SPEF entries unread"
if {$unread} {
  fail "$unread SPEF entries unread"
}

# Pin the port budgets' reference registers
# The SDC counts its port budgets from the register nearest the mean clock
# arrival, and which register that is depends on what the session sees, so
# the two sessions would time the same ports from different registers. The
# view session chooses as sign-off does, where openroad leaves the macros
# and the partitions out of the mean, and the flat session takes its choice.
# sta has no database to find macros in, so they are named here.
set references {}
if {$session eq "flat"} {
  set figures_file [open [dict get $inputs view_figures]]
  set view_figures {}
  while {[gets $figures_file line] >= 0} {
    switch -- [lindex $line 0] {
      reference {
        dict set references [lindex $line 1] [lindex $line 2]
      }
      pin {
        dict set view_figures [lindex $line 1] [lindex $line 2]
      }
    }
  }
  close $figures_file
  if {![dict size $references] || ![dict size $view_figures]} {
    fail "[dict get $inputs view_figures] has no references or no figures"
    exit 1
  }
}
rename ::source ::views_source
proc ::source {args} {
  set result [uplevel 1 [list ::views_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [namespace exists ::clock_arrival]} {
    proc ::clock_arrival::macros {} {
      return {pre_sketch fakeregfile_128x64 fakeram_256x64}
    }
    if {[dict size $::references]} {
      proc ::at_mean_arrival {clock} {
        set pin [get_pins -quiet [dict get $::references $clock]]
        if {$pin eq ""} {
          error "reference register [dict get $::references $clock] of $clock is not in this design"
        }
        set ::clock_arrival::chosen($clock,[get_full_name $pin]) $pin
        return [list -clock $clock -reference_pin $pin]
      }
    }
  }
  return $result
}

# Constrain as in the top's SDC
# The functional mode is signed off with the scan ports held at 0, so the
# flow's setting that frees them must not leak into the partition's two
# sessions. The top's view is written with the scan ports free, so that it
# holds the arcs of both modes, and the engine is timed the same way.
if {$session in {engine drive}} {
  set ::env(SCAN_PORTS_FREE) 1
} else {
  unset -nocomplain ::env(SCAN_PORTS_FREE)
}
# The top's view counts every arc from its pins, and the chip's timer adds
# the delay of the driver into the pin. The engine session therefore leaves
# out the SDC's driving cells, as the view was written, and drives each
# input with an ideal edge of the slews that the drive session, with the
# driving cells, found at the port.
if {$session eq "engine"} {
  set ::timing_view 1
}
set ::clock_tree_built 1
set_cmd_units -time ps -capacitance fF
set_operating_conditions -analysis_type on_chip_variation
if {[catch {source [dict get $inputs sdc]} message]} {
  fail "SDC: $message"
  exit 1
}
set_propagated_clock [all_clocks]
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock name
  dict set references $clock $name
  puts "views: $clock budgets count from $name"
}

# Hand the slews at the input ports to the engine session
set slew_keys {slew_max_rise slew_max_fall slew_min_rise slew_min_fall}
if {$session eq "drive"} {
  set out [open $report_dir/drive_$corner.txt w]
  set count 0
  foreach port [all_inputs] {
    puts $out [list [get_full_name $port] {*}[lmap key $slew_keys { get_property $port $key }]]
    incr count
  }
  close $out
  puts "views: wrote the slews of $count inputs with the SDC's driving cells to $report_dir/drive_$corner.txt"
  exit [expr {$failures ? 1 : 0}]
}
if {$session eq "engine"} {
  set file [open [dict get $inputs drive_slews]]
  set driven 0
  while {[gets $file line] >= 0} {
    lassign $line name max_rise max_fall min_rise min_fall
    set port [get_ports -quiet $name]
    if {$port eq "" || [llength $line] != 5} {
      fail "drive slews: '$line' is not read"
      continue
    }
    set_input_transition -max -rise $max_rise $port
    set_input_transition -max -fall $max_fall $port
    set_input_transition -min -rise $min_rise $port
    set_input_transition -min -fall $min_fall $port
    incr driven
  }
  close $file
  if {$driven != [llength [all_inputs]]} {
    fail "drive slews given for $driven of [llength [all_inputs]] inputs"
    exit 1
  }
  puts "views: $driven inputs driven by ideal edges at the driving cells' slews"
}

# Return the worst slack through a pin, or "" without a path
proc pin_slack {pin through} {
  set path [lindex [find_timing_paths -$through $pin -path_delay $::side -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq "" || [$path is_unconstrained]} {
    return ""
  }
  return [get_property $path slack]
}

# Return the arrival at a path's first pin
proc start_arrival {path} {
  set steps [expr {[llength [$path pins]] - 1}]
  for {set i 0} {$i < $steps} {incr i} {
    set path [$path start_path]
  }
  return [$path arrival]
}

# Return a table's value at the given slews and load
# Each axis is interpolated linearly and extrapolated from its last two
# points, as OpenSTA does.
proc table_value {entry data_slew clock_slew load} {
  lassign $entry index_1 index_2 values variables
  set point [dict create constrained_pin_transition $data_slew related_pin_transition $clock_slew \
    input_net_transition $clock_slew total_output_net_capacitance $load]
  set axes {}
  foreach variable $variables index [lrange [list $index_1 $index_2] 0 [expr {[llength $variables] - 1}]] {
    if {![dict exists $point $variable]} {
      error "table variable $variable is not read"
    }
    lappend axes [list $index [dict get $point $variable]]
  }
  if {![llength $axes]} {
    return [lindex $values 0]
  }
  set rows [expr {[llength $axes] == 1 ? [list $values] : [lmap value $values { list $value }]}]
  if {[llength $axes] == 2} {
    set columns [llength [lindex $axes 1 0]]
    set rows {}
    for {set row 0} {$row < [llength [lindex $axes 0 0]]} {incr row} {
      lappend rows [lrange $values [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]]
    }
    set along [lmap row $rows { interpolate [lindex $axes 1 0] $row [lindex $axes 1 1] }]
    return [interpolate [lindex $axes 0 0] $along [lindex $axes 0 1]]
  }
  return [interpolate [lindex $axes 0 0] $values [lindex $axes 0 1]]
}

proc interpolate {index values x} {
  if {[llength $index] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

# Return a clock's rising arrival at its source port on this session's side
proc clock_port_arrival {clock} {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set vertex [lindex [$port vertices] 0]
  set paths [$vertex path_iterator rise $::side]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp { (\S+) \^ \(clock} [$path tag] -> name] && $name eq $clock} {
      set arrival [$path arrival]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "clock_port_arrival: $clock has no rising arrival at [get_full_name $port]"
  }
  return $arrival
}

# Return the figures of a port in the flat engine
# An input gives each check's margin as write_timing_model would take it,
# from the pin to every register it reaches, and an output the delay from
# its clock pin, both with the SDC's derates and ideal edges at the pins.
# Keys are {check clock rf}, values ps.
proc engine_figures {port direction} {
  set figures {}
  set name [get_full_name $port]
  foreach rf {rise fall} {
    set from [expr {$direction eq "input" ? [list -${rf}_from $port] : [list -${rf}_to $port]}]
    set path_ends [find_timing_paths {*}$from -path_delay $::side -group_path_count 200 -endpoint_path_count 1]
    foreach path_end $path_ends {
      if {[$path_end is_unconstrained]} {
        continue
      }
      set data [expr {[$path_end data_arrival_time] - [start_arrival [$path_end path]]}]
      if {$direction eq "input"} {
        if {[$path_end is_output_delay]} {
          continue
        }
        set clock_path [$path_end target_clk_path]
        set clock [get_name [$path_end target_clk]]
        set latency [expr {[$clock_path arrival] - [start_arrival $clock_path]}]
        set margin [$path_end margin]
        set value [expr {1e12 * ($::side eq "max" ? $data - $latency + $margin : $latency - $data + $margin)}]
      } else {
        # Count an output's delay from its clock's arrival at the clock port
        # The port's arrival is the launching edge, since the session has no
        # driving cell.
        set clock [get_property $path_end startpoint_clock]
        if {![catch {get_name $clock} clock_name]} {
          set clock $clock_name
        }
        set value [expr {1e12 * ([$path_end data_arrival_time] - [clock_port_arrival $clock])}]
      }
      set key [list $::check $clock $rf]
      set worse [expr {$direction eq "input" || $::side eq "max" ? "max" : "min"}]
      if {![dict exists $figures $key] || [tcl::mathfunc::$worse $value [dict get $figures $key]] == $value} {
        dict set figures $key $value
      }
    }
  }
  return $figures
}

set rows {}
if {$session eq "engine"} {

  # Compare each arc of the engine's view with the flat engine
  # The top derates the view's delay arcs by the SDC's 5% and never its
  # checks. A positive difference is time that the view gives and the flat
  # engine does not have.
  set derate [dict get {max 1.05 min 0.95} $side]

  # Load an output as the SDC loads the top's port, behind the view's own pin
  set load 4.0
  set port_clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set port_clocks [get_full_name $source] [get_name $clock]
    }
  }
  dict for {pin direction} $arc_pins {
    set port [get_ports $pin]
    set figures [engine_figures $port $direction]
    # A check at an input reads the capture clock, which is early for setup
    # and late for hold; a clock-to-output arc reads the launching clock, on
    # the session's own side.
    set clock_side [expr {$direction eq "input" ? [dict get {max min min max} $side] : $side}]
    set clock_slews {}
    foreach clock [all_clocks] {
      dict set clock_slews [get_name $clock] [get_property [lindex [get_property $clock sources] 0] slew_${clock_side}_rise]
    }
    foreach arc [dict get $view_pins $pin arcs] {
      set type [dict get $arc type]
      set related [dict get $arc related]
      if {$type ni $data_types} {
        continue
      }
      if {![dict exists $port_clocks $related]} {
        fail "$pin has an arc from $related, which is no clock of the SDC"
        continue
      }
      set clock [dict get $port_clocks $related]
      dict for {table entry} [dict get $arc tables] {
        if {[regexp {^(setup|hold)_rising$} $type -> arc_check] && [regexp {^(rise|fall)_constraint$} $table -> rf]} {
          if {$arc_check ne $check} {
            continue
          }
          set view [table_value $entry [get_property $port slew_${side}_$rf] [dict get $clock_slews $clock] 0]
        } elseif {$type eq "rising_edge" && [regexp {^cell_(rise|fall)$} $table -> rf]} {
          set own [lindex [dict get $view_pins $pin capacitance] [expr {$side eq "max"}]]
          set view [expr {$derate * [table_value $entry 0 [dict get $clock_slews $clock] [expr {$own + $load}]]}]
        } else {
          continue
        }
        set key [list $check $clock $rf]
        if {![dict exists $figures $key]} {
          fail "$pin $rf has a $check arc from $related in the view and no $check path in the flat engine"
          continue
        }
        set flat [dict get $figures $key]
        set difference [expr {$direction eq "input" || $side eq "max" ? $flat - $view : $view - $flat}]
        lappend rows [list "$pin $rf" $view $flat $difference]
      }
    }
  }
} else {

  # Time every data pin of every instance
  set figures {}
  foreach instance $instances {
    dict for {pin direction} $arc_pins {
      set name $instance/$pin
      set through [expr {$session eq "view" && $direction eq "input" ? "to" : "through"}]
      dict set figures $name [pin_slack [get_pins $name] $through]
    }
  }
  set timed [llength [lmap value [dict values $figures] { if {$value ne ""} { set value } else continue }]]
  puts "views: [dict size $figures] pins, $timed with a $check path"

  # Hand the view's figures to the flat session
  if {$session eq "view"} {
    set out [open $report_dir/view_$corner.txt w]
    dict for {clock name} $references {
      puts $out [list reference $clock $name]
    }
    dict for {name value} $figures {
      puts $out [list pin $name $value]
    }
    close $out
    puts "views: wrote $report_dir/view_$corner.txt"
    foreach name [split [expr {[info exists ::env(VIEWS_REPORT_PINS)] ? $::env(VIEWS_REPORT_PINS) : ""}]] {
      sta::redirect_file_begin $report_dir/view_[string map {/ _} $name]_$corner.rpt
      report_checks -through [get_pins $name] -path_delay $side -format full_clock_expanded \
        -fields {slew cap input_pin} -digits 1
      sta::redirect_file_end
    }
    if {$failures} {
      exit 1
    }
    exit 0
  }

  # Compare each pin
  # A positive difference is slack that the view shows and the flat design
  # does not have.
  foreach name [dict keys $figures] {
    set flat [dict get $figures $name]
    if {![dict exists $view_figures $name]} {
      fail "$name has no figure from the view session"
      continue
    }
    set view [dict get $view_figures $name]
    if {$flat eq "" && $view eq ""} {
      continue
    }
    if {$flat eq "" || $view eq ""} {
      fail "$name has a $check path only in the [expr {$flat eq "" ? "view" : "flat design"}]"
      continue
    }
    lappend rows [list $name $view $flat [expr {$view - $flat}]]
  }
}
if {![llength $rows]} {
  fail "no figure was compared"
  exit 1
}

# List the worst pins and judge them
set rows [lsort -real -decreasing -index 3 $rows]
set out [open $report_dir/pins_$corner.txt w]
puts $out [format "%-32s %10s %10s %10s" pin view flat difference]
foreach row $rows {
  puts $out [format "%-32s %+10.1f %+10.1f %+10.1f" {*}$row]
}
close $out
set figure [expr {$session eq "engine" ? "margin or delay" : "slack"}]
puts [format "views: %s %s, %d figures compared (%s, ps), list in %s" $corner $check [llength $rows] $figure $report_dir/pins_$corner.txt]
foreach row [lrange $rows 0 9] {
  puts [format "views: %-32s view %+7.1f flat %+7.1f difference %+6.1f" {*}$row]
}
puts [format "views: %-32s view %+7.1f flat %+7.1f difference %+6.1f (most pessimistic)" {*}[lindex $rows end]]
set optimistic [lmap row $rows { if {[lindex $row 3] > $optimism_max} { set row } else continue }]
set pessimistic [lmap row $rows { if {-[lindex $row 3] > $pessimism_max} { set row } else continue }]
if {[llength $optimistic]} {
  fail [format "%d figures where the view is optimistic by more than %.1f ps, worst %s by %.1f ps" \
    [llength $optimistic] $optimism_max [lindex $optimistic 0 0] [lindex $optimistic 0 3]]
}
if {[llength $pessimistic]} {
  fail [format "%d figures where the view is pessimistic by more than %.1f ps, worst %s by %.1f ps" \
    [llength $pessimistic] $pessimism_max [lindex $pessimistic end 0] [expr {-[lindex $pessimistic end 3]}]]
}

# Report the listed pins' paths in the flat design
if {$session eq "flat"} {
  foreach name [split [expr {[info exists ::env(VIEWS_REPORT_PINS)] ? $::env(VIEWS_REPORT_PINS) : ""}]] {
    sta::redirect_file_begin $report_dir/flat_[string map {/ _} $name]_$corner.rpt
    report_checks -through [get_pins $name] -path_delay $side -format full_clock_expanded \
      -fields {slew cap input_pin} -digits 1
    sta::redirect_file_end
  }
}

# Report the worst figure's path in the flat design
set worst [lindex [lindex $rows 0 0] 0]
set worst_pin [expr {$session eq "engine" ? [get_ports $worst] : [get_pins $worst]}]
sta::redirect_file_begin $report_dir/flat_worst_$corner.rpt
report_checks -through $worst_pin -path_delay $side -format full_clock_expanded \
  -fields {slew cap input_pin} -digits 1
sta::redirect_file_end

if {$failures} {
  puts "views: $level $corner FAIL, $failures failures"
  exit 1
}
puts "views: $level $corner pass"
