# Hand-off timing helpers

namespace eval handoff {
  variable recorded {}
  variable apply 1

  # Corner names as handed over
  proc corner_label {corner} {
    dict get {slow SS typical TT fast FF ss SS tt TT ff FF} $corner
  }

  # Return {scope object type path rise_fall early_late} value for each
  # factor that a set_timing_derate call sets
  proc derate_entries {arguments} {
    set flags {}
    set values {}
    foreach word $arguments {
      if {[string match -* $word] && ![string is double $word]} {
        lappend flags [string range $word 1 end]
      } else {
        lappend values $word
      }
    }
    lassign $values value objects
    set rise_falls [pick $flags {rise fall}]
    set early_lates [pick $flags {early late}]
    set paths [lmap path [pick $flags {clock data}] { string map {clock clk} $path }]
    set types [lmap type {net_delay cell_delay cell_check} { if {$type ni $flags} continue; set type }]

    # Name the objects
    set targets {}
    if {[llength $values] == 2} {
      sta::parse_libcell_inst_net_arg $objects libcells insts nets
      foreach net $nets {
        lappend targets [list net [sta::get_full_name $net] net_delay]
      }
      if {"cell_delay" ni $types && "cell_check" ni $types} {
        set types cell_delay
      }
      foreach type $types {
        foreach inst $insts {
          lappend targets [list inst [sta::get_full_name $inst] $type]
        }
        foreach cell $libcells {
          lappend targets [list libcell [[$cell liberty_library] name]/[$cell name] $type]
        }
      }
    } else {
      if {![llength $types]} {
        set types {net_delay cell_delay}
      }
      foreach type $types {
        lappend targets [list design {} $type]
      }
    }

    # Expand every combination
    set entries {}
    foreach target [lsort -unique $targets] {
      foreach path $paths {
        foreach rise_fall $rise_falls {
          foreach early_late $early_lates {
            lappend entries [list {*}$target $path $rise_fall $early_late] [expr {double($value)}]
          }
        }
      }
    }
    return $entries
  }

  # Return the named flags of a pair, or both when neither is given
  proc pick {flags pair} {
    set given [lmap flag $pair { if {$flag ni $flags} continue; set flag }]
    expr {[llength $given] ? $given : $pair}
  }

  # Write one entry as a command
  proc derate_line {key value} {
    lassign $key scope object type path rise_fall early_late
    set line "set_timing_derate -$type -$early_late -$rise_fall -[string map {clk clock} $path] $value"
    switch $scope {
      libcell { append line " \[get_lib_cells {$object}\]" }
      inst { append line " \[get_cells {$object}\]" }
      net { append line " \[get_nets {$object}\]" }
    }
    return $line
  }

  # Run a script and return the derates it sets
  proc record_derates {script {apply 1}} {
    variable recorded {}
    set handoff::apply $apply
    rename ::set_timing_derate ::handoff::real_derate
    proc ::set_timing_derate {args} {
      foreach {key value} [handoff::derate_entries $args] {
        dict set handoff::recorded $key $value
      }
      if {$handoff::apply} {
        handoff::real_derate {*}$args
      }
    }
    try {
      uplevel 1 $script
    } finally {
      rename ::set_timing_derate {}
      rename ::handoff::real_derate ::set_timing_derate
    }
    return $recorded
  }

  # Return the derates that a written SDC states, without applying them
  proc file_derates {path} {
    set file [open $path]
    set lines [lmap line [split [string map {"\\\n" " "} [read $file]] \n] {
      if {![string match "set_timing_derate *" $line]} continue
      set line
    }]
    close $file
    record_derates {
      foreach line $lines {
        uplevel #0 $line
      }
    } 0
  }

  # Time as sign-off does
  proc analysis_settings {} {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
  }

  # Return {corner side pin clock} slack_ps for every endpoint
  proc endpoint_slacks {corners} {
    set slacks {}
    foreach corner $corners {
      foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -corner $corner \
          -group_path_count 100000000 -endpoint_path_count 1]
        foreach end $ends {
          set pin [string map {\\ {}} [sta::get_full_name [[$end vertex] pin]]]
          set clock [$end target_clk]
          set clock [expr {$clock eq "NULL" ? "none" : [sta::get_name $clock]}]
          set key [list [corner_label $corner] $side $pin $clock]
          set slack [expr {[$end slack] * 1e12}]
          if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
            dict set slacks $key $slack
          }
        }
      }
    }
    return $slacks
  }

  proc write_slacks {path corners} {
    set file [open $path w]
    dict for {key slack} [endpoint_slacks $corners] {
      puts $file [format "%s\t%.3f" [join $key \t] $slack]
    }
    close $file
  }

  proc read_slacks {path} {
    set slacks {}
    set file [open $path]
    foreach line [split [string trimright [read $file] \n] \n] {
      set fields [split $line \t]
      dict set slacks [lrange $fields 0 3] [lindex $fields 4]
    }
    close $file
    return $slacks
  }
}
