# Slew-indexed timing views

# Return the arrival at a path's first pin
proc view_start_arrival {path} {
  set steps [expr {[llength [$path pins]] - 1}]
  for {set i 0} {$i < $steps} {incr i} {
    set path [$path start_path]
  }
  return [$path arrival]
}

# Return the check margins of the data inputs at the present slews
# Each input is timed from both edges to every register it reaches, and each
# margin is taken as write_timing_model takes it: data delay less the capture
# clock's delay plus the check for setup, the reverse for hold, the largest
# over the registers. Keys are {port clock check rf}, values ps.
proc view_margins {ports} {
  set margins {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach side {max min} {
        set check [dict get {max setup min hold} $side]
        set path_ends [find_timing_paths -${rf}_from $port -path_delay $side \
          -group_path_count 200 -endpoint_path_count 1]
        foreach path_end $path_ends {
          if {[$path_end is_unconstrained] || [$path_end is_output_delay]} {
            continue
          }
          set edge [$path_end target_clk_edge]
          if {$edge eq "NULL" || $edge eq ""} {
            continue
          }
          if {[$edge transition] ni {rise ^}} {
            error "view_margins: $name reaches a falling-edge register at [get_full_name [$path_end pin]]"
          }
          set clock [get_name [$path_end target_clk]]
          set data [expr {[$path_end data_arrival_time] - [view_start_arrival [$path_end path]]}]
          set latency [$path_end target_clk_delay]
          set margin [$path_end margin]
          set value [expr {1e12 * ($side eq "max" ? $data - $latency + $margin : $latency - $data + $margin)}]
          set key [list $name $clock $check $rf]
          if {![dict exists $margins $key] || $value > [dict get $margins $key]} {
            dict set margins $key $value
          }
        }
      }
    }
  }
  return $margins
}

# Return the tables of a model by {pin related type table}
# Each entry is {index_1 values} as text.
proc view_read_tables {path} {
  set file [open $path]
  set tables {}
  set groups {}
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> name argument]} {
      lappend groups [list $name $argument]
      if {$name eq "pin"} {
        set pin $argument
      } elseif {$name eq "timing"} {
        set related ""
        set type ""
      } elseif {[lindex $groups end-1 0] eq "timing"} {
        set key [list $pin $related $type $name]
        dict set tables $key {{} {}}
      }
    } elseif {$line eq "\}"} {
      set groups [lrange $groups 0 end-1]
    } elseif {[lindex $groups end 0] eq "pin" && [regexp {^capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> value]} {
      dict set tables [list $pin "" "" capacitance] [list {} [list $value]]
    } elseif {[regexp {^related_pin\s*:\s*"([^"]+)"} $line -> value]} {
      set related $value
    } elseif {[regexp {^timing_type\s*:\s*(\w+)} $line -> value]} {
      set type $value
    } elseif {[lindex $groups end-1 0] eq "timing" && [regexp {^(index_1|values)\s*\(\s*"(.*)"\s*\)\s*;$} $line -> field text]} {
      set entry [dict get $tables $key]
      lset entry [expr {$field eq "values"}] [lmap value [split $text ,] { string trim $value }]
      dict set tables $key $entry
    }
  }
  close $file
  return $tables
}

# Return a table's value at x, linear between points and beyond the ends
proc view_interpolate {index values x} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

# Return the wire resistance from each output's driver to its pin, ohm
# The resistance is summed along the least resistive path of the net's
# resistor network in the SPEF. Without a SPEF, as before routing, it is 0.
proc view_pin_resistance {spef ports} {
  if {$spef eq ""} {
    return [dict create {*}[concat {*}[lmap port $ports { list $port 0.0 }]]]
  }
  set file [open $spef]
  set names {}
  set wanted {}
  foreach port $ports {
    dict set wanted $port 1
  }
  set resistance {}
  set net ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name] && [dict exists $wanted $name]} {
      dict set names "*$index" $name
    } elseif {[regexp {^\*D_NET (\S+) } $line -> id]} {
      set net [expr {[dict exists $names $id] ? [dict get $names $id] : ([dict exists $wanted $id] ? $id : "")}]
      set driver ""
      set edges {}
      set section ""
    } elseif {$net eq ""} {
      continue
    } elseif {[regexp {^\*(CONN|CAP|RES)$} $line -> section]} {
    } elseif {$section eq "CONN" && [regexp {^\*I (\S+) O} $line -> pin]} {
      set driver $pin
    } elseif {$section eq "RES" && [regexp {^\d+ (\S+) (\S+) ([-0-9.eE+]+)} $line -> from to value]} {
      dict lappend edges $from [list $to $value]
      dict lappend edges $to [list $from $value]
    } elseif {$line eq "*END"} {
      if {$driver eq ""} {
        error "view_pin_resistance: net $net has no driver in $spef"
      }
      set distance [dict create $driver 0.0]
      set changed 1
      while {$changed} {
        set changed 0
        dict for {node length} $distance {
          foreach edge [expr {[dict exists $edges $node] ? [dict get $edges $node] : {}}] {
            lassign $edge next value
            set candidate [expr {$length + $value}]
            if {![dict exists $distance $next] || $candidate < [dict get $distance $next] - 1e-6} {
              dict set distance $next $candidate
              set changed 1
            }
          }
        }
      }
      if {![dict exists $distance $net]} {
        error "view_pin_resistance: no resistor path from $driver to $net in $spef"
      }
      dict set resistance $net [dict get $distance $net]
      set net ""
    }
  }
  close $file
  foreach port $ports {
    if {![dict exists $resistance $port]} {
      error "view_pin_resistance: $port has no net in $spef"
    }
  }
  return $resistance
}

# Return each port's own capacitance on both sides, fF
# Liberty gives the cells' pins a range of capacitance, and the early side
# takes the low end. write_timing_model writes the late side only, which
# at FF made the top's driver of clk_core 1.3 ps slower in the view than in
# the flat design. The outputs must carry no load of the SDC here. Keys are
# {port side}.
proc view_pin_caps {corner model} {
  set scene [sta::find_scene $corner]
  set caps {}
  set worst 0.0
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      error "view_pin_caps: port $name has no net of its name"
    }
    foreach side {min max} {
      dict set caps $name $side [expr {1e15 * [$net capacitance $scene $side]}]
    }
    set key [list $name "" "" capacitance]
    if {![dict exists $model $key]} {
      error "view_pin_caps: the model gives $name no capacitance"
    }
    set gap [expr {[dict get $caps $name max] - [lindex [dict get $model $key] 1 0]}]
    if {abs($gap) > abs($worst)} {
      set worst $gap
    }
  }
  puts [format "view: pin capacitance ranges of %d ports, late side within %.3f fF of write_timing_model" \
    [dict size $caps] $worst]
  return $caps
}

# Return the clock-to-output delays of every output over the model's axes
# write_timing_model takes the late arrival at the level's own load and adds
# only the driver's own change with the load. Two things are put right here.
# The fast view takes the early arrival, which the Liberty pin capacitance
# ranges make about 5% shorter, because it serves hold. And the top's share
# of the load is also seen through the resistance of the level's wire from
# the driver to the pin, which adds that resistance times the share. Keys
# are {clock_slew pin related table}, values a list over the load axis, ps.
proc view_output_delays {models clock_ports clock_slews side resistance caps} {
  set base [dict get $models [lindex $clock_slews 0]]
  set arcs {}
  dict for {key value} $base {
    lassign $key pin related type table
    if {$type eq "falling_edge"} {
      error "view_output_delays: $pin has a falling_edge arc, which is not timed here"
    }
    if {$type eq "rising_edge" && [regexp {^cell_(rise|fall)$} $table -> rf]} {
      lappend arcs [list $pin $related $table $rf]
    }
  }
  set port_clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set port_clocks [get_full_name $source] $clock
    }
  }
  set delays {}
  set worst_shift 0.0
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    set model [dict get $models $clock_slew]
    foreach arc $arcs {
      lassign $arc pin related table rf
      lassign [dict get $model [list $pin $related rising_edge $table]] axis values
      set own [dict get $caps $pin $side]
      set path_end [lindex [find_timing_paths -from [dict get $port_clocks $related] -${rf}_to [get_ports $pin] \
        -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path_end eq "" || [$path_end is_unconstrained]} {
        error "view_output_delays: $pin has no $side path for its $table arc"
      }
      set launch [lindex [[dict get $port_clocks $related] waveform] 0]
      set shift [expr {1e12 * ([$path_end data_arrival_time] - $launch) - [view_interpolate $axis $values $own]}]
      if {abs($shift) > abs($worst_shift)} {
        set worst_shift $shift
      }
      set wire [dict get $resistance $pin]
      set row {}
      foreach load $axis value $values {
        lappend row [expr {$value + $shift + ($load > $own ? 1e-3 * $wire * ($load - $own) : 0.0)}]
      }
      dict set delays [list $clock_slew $pin $related $table] $row
    }
  }
  set worst_wire [tcl::mathfunc::max {*}[dict values $resistance]]
  puts [format "view: %d clock-to-output tables on the %s side, moved by at most %+.2f ps at the pin's own load, wires to the pins up to %.0f ohm" \
    [llength $arcs] $side $worst_shift $worst_wire]
  return $delays
}

# Write a timing view with slew-indexed checks and clock-to-output arcs
# write_timing_model takes the derates out before it times and gives scalar
# checks at the session's input slew, an ideal edge here. The top derates
# only the model's delay arcs, never its checks, so the checks lost the
# on-chip variation inside the level, and an ideal edge is faster than any
# that the top delivers. The checks are therefore timed again with the SDC's
# derates over a grid of data and clock slews, and the clock-to-output arcs
# are written at each clock slew. The first points of both grids are an
# ideal edge, where the model's own checks must come out again with the
# derates taken out, which holds these margins to write_timing_model's.
proc view_write {path corner data_slews clock_slews output_side spef} {
  set work [file rootname $path]_work
  file mkdir $work
  set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
  set data_ports {}
  foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports $port] < 0} {
      lappend data_ports $port
    }
  }
  puts "view: [llength $data_ports] data inputs, clocks [lmap port $clock_ports { get_full_name $port }]"

  # Write a model at each clock slew
  # write_timing_model leaves the derates out by itself. The models are
  # written before any derated timing, because written after it their
  # clock-to-output arcs came out 12 ps (5% of the clock tree) longer.
  set models {}
  set_input_transition [lindex $data_slews 0] $data_ports
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    set model $work/clock_$clock_slew.lib
    write_timing_model -scene $corner $model
    dict set models $clock_slew [view_read_tables $model]
  }

  # Time the checks with the SDC's derates
  set grid {}
  foreach clock_slew $clock_slews {
    foreach data_slew $data_slews {
      set_input_transition $data_slew $data_ports
      set_input_transition $clock_slew $clock_ports
      dict set grid [list $data_slew $clock_slew] [view_margins $data_ports]
    }
    puts "view: checks timed at clock slew $clock_slew ps"
  }

  # Hold the margins to write_timing_model's at an ideal edge
  foreach type {cell_delay net_delay} {
    set_timing_derate -early 1.0 -$type
    set_timing_derate -late 1.0 -$type
  }
  foreach cell [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x64}] {
    set_timing_derate -early 1.0 -cell_delay $cell
    set_timing_derate -late 1.0 -cell_delay $cell
  }
  set_input_transition [lindex $data_slews 0] $data_ports
  set_input_transition [lindex $clock_slews 0] $clock_ports
  set plain [view_margins $data_ports]
  set base [dict get $models [lindex $clock_slews 0]]
  set compared 0
  dict for {key value} $base {
    lassign $key pin related type table
    if {![regexp {^(setup|hold)_rising$} $type -> check] || ![regexp {^(rise|fall)_constraint$} $table -> rf]} {
      continue
    }
    set margin_key [list $pin $related $check $rf]
    if {![dict exists $plain $margin_key]} {
      error "view_write: write_timing_model gives $pin a $check arc from $related that is not timed here"
    }
    set model_value [lindex $value 1 0]
    set own [dict get $plain $margin_key]
    if {abs($own - $model_value) > 0.05} {
      error [format "view_write: %s %s %s %s is %.2f ps here and %.2f ps in write_timing_model" \
        $pin $check $related $rf $own $model_value]
    }
    incr compared
  }
  if {$compared != [dict size $plain]} {
    error "view_write: [dict size $plain] margins timed, $compared arcs in write_timing_model"
  }
  puts "view: $compared checks agree with write_timing_model at an ideal edge"

  # Take the clock-to-output arcs on the view's side, derates still out
  set resistance [view_pin_resistance $spef [lmap port [all_outputs] { get_full_name $port }]]
  set_load -pin_load 0 [all_outputs]
  set caps [view_pin_caps $corner $base]
  set output_delays [view_output_delays $models $clock_ports $clock_slews $output_side $resistance $caps]

  # Copy the base model with the new tables
  set in [open $work/clock_[lindex $clock_slews 0].lib]
  set out [open $path w]
  set groups {}
  set skip 0
  set templates {}
  set data_axis [join $data_slews ", "]
  set clock_axis [join $clock_slews ", "]
  while {[gets $in line] >= 0} {
    set text [string trim $line]
    set indent [string range $line 0 [expr {[string length $line] - [string length [string trimleft $line]] - 1}]]
    if {$skip} {
      if {$text eq "\}"} {
        set skip 0
      }
      continue
    }
    if {[regexp {^cell\s*\(} $text]} {
      puts $out "  lu_table_template(view_check) \{"
      puts $out "    variable_1 : constrained_pin_transition;"
      puts $out "    variable_2 : related_pin_transition;"
      puts $out "    index_1(\"$data_axis\");"
      puts $out "    index_2(\"$clock_axis\");"
      puts $out "  \}"
      foreach {name loads} $templates {
        puts $out "  lu_table_template(view_$name) \{"
        puts $out "    variable_1 : input_net_transition;"
        puts $out "    variable_2 : total_output_net_capacitance;"
        puts $out "    index_1(\"$clock_axis\");"
        puts $out "    index_2(\"$loads\");"
        puts $out "  \}"
      }
    }
    if {[regexp {^lu_table_template\s*\(\s*(\w+)\s*\)} $text -> name]} {
      set template $name
    }
    if {[info exists template] && [regexp {^index_1\s*\(\s*"(.*)"\s*\)} $text -> loads] && [lindex $groups end 0] eq "lu_table_template"} {
      lappend templates $template [string trim $loads]
    }
    if {[lindex $groups end 0] eq "pin" && [regexp {^capacitance\s*:} $text] && [dict exists $caps $pin]} {
      lassign [lmap side {min max} { format %.5f [dict get $caps $pin $side] }] low high
      puts $out $line
      foreach rf {rise fall} {
        puts $out "$indent$rf\_capacitance : $high;"
        puts $out "$indent$rf\_capacitance_range ($low, $high);"
      }
      continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $text -> name argument]} {
      lappend groups [list $name $argument]
      if {$name eq "pin"} {
        set pin $argument
      } elseif {$name eq "timing"} {
        set related ""
        set type ""
      } elseif {[lindex $groups end-1 0] eq "timing" && ![string match *_clock_tree_path $type]} {
        set groups [lrange $groups 0 end-1]
        if {[regexp {^(setup|hold)_rising$} $type -> check] && [regexp {^(rise|fall)_constraint$} $name -> rf]} {
          set rows {}
          foreach data_slew $data_slews {
            set row {}
            foreach clock_slew $clock_slews {
              lappend row [format %.5f [dict get $grid [list $data_slew $clock_slew] [list $pin $related $check $rf]]]
            }
            lappend rows "\"[join $row {, }]\""
          }
          puts $out "$indent$name\(view_check\) \{"
          puts $out "$indent  values([join $rows {, }]);"
          puts $out "$indent\}"
        } elseif {$type in {rising_edge falling_edge}} {
          set rows {}
          foreach clock_slew $clock_slews {
            set key [list $pin $related $type $name]
            if {![dict exists $models $clock_slew $key]} {
              error "view_write: the model at clock slew $clock_slew has no $name of $pin"
            }
            set values [lindex [dict get $models $clock_slew $key] 1]
            if {[string match cell_* $name]} {
              set values [lmap value [dict get $output_delays [list $clock_slew $pin $related $name]] { format %.5f $value }]
            }
            lappend rows "\"[join $values {, }]\""
          }
          puts $out "$indent$name\(view_$argument\) \{"
          puts $out "$indent  values([join $rows {, }]);"
          puts $out "$indent\}"
        } else {
          error "view_write: $pin has a $name table in a $type arc, which is not rewritten"
        }
        set skip 1
        continue
      }
    } elseif {$text eq "\}"} {
      set groups [lrange $groups 0 end-1]
    } elseif {[regexp {^related_pin\s*:\s*"([^"]+)"} $text -> value]} {
      set related $value
    } elseif {[regexp {^timing_type\s*:\s*(\w+)} $text -> value]} {
      set type $value
    }
    puts $out $line
  }
  close $in
  close $out
  file delete -force $work
  puts "view: wrote $path"
}
