# Stitched parasitics of a top and its partitions

# Return a SPEF's divider, name map and nets
# Only the nets that meet a port or an instance of the named cell are kept,
# each as {name cap conn caps resistors}, with every line split into its
# fields. Names keep their backslashes, so no line is read as a Tcl list.
proc read_spef_nets {path cell} {
  set file [open $path]
  set divider /
  set names {}
  set nets {}
  set section ""
  while {[gets $file line] >= 0} {
    switch -glob -- $line {
      "\*DIVIDER *" {
        set divider [lindex $line 1]
      }
      "\*NAME_MAP" - "\*PORTS" {
        set section [string range $line 1 end]
      }
      "\*D_NET *" {
        set section net
        set keep 0
        set net [list {*}[lrange [regexp -all -inline {\S+} $line] 1 2] {} {} {}]
      }
      "\*CONN" {
        set section conn
      }
      "\*CAP" {
        set section cap
      }
      "\*RES" {
        set section res
      }
      "\*END" {
        if {$keep} {
          lappend nets $net
        }
        set section ""
      }
      default {
        if {$line eq ""} {
          continue
        }
        set fields [regexp -all -inline {\S+} $line]
        switch -- $section {
          NAME_MAP {
            dict set names [lindex $fields 0] [lindex $fields 1]
          }
          conn {
            if {[lindex $fields 0] eq "*P" || ($cell ne "" && [lindex $fields end] eq $cell)} {
              set keep 1
            }
            lset net 2 end+1 $fields
          }
          cap {
            lset net 3 end+1 $fields
          }
          res {
            lset net 4 end+1 $fields
          }
        }
      }
    }
  }
  close $file
  list $divider $names $nets
}

# Stitch each partition's wire to its ports into the top's nets
# OpenSTA keeps one network per net at the highest level of the hierarchy,
# so a partition's own SPEF, read with -path, never times the wire between a
# partition pin and the cells behind it. Worse, a partition output's driver
# is then missing from the top's network, which leaves the whole top wire of
# that net out. The partition's side of every such net is therefore copied
# into the top's net at the partition pin, with its coupling grounded, as
# OpenSTA does with coupling anyway.
proc stitch_spef {top_path partition_path out_path} {
  lassign [read_spef_nets $partition_path ""] part_divider part_names part_nets
  lassign [read_spef_nets $top_path pre_sketch] top_divider top_names top_nets
  set escape [expr {$part_divider ne $top_divider ? [list $top_divider "\\$top_divider"] : {}}]

  # Index the partition's port nets by port
  set ports {}
  set shared 0
  foreach net $part_nets {
    set port_lines [lsearch -all -inline -index 0 -exact [lindex $net 2] *P]
    if {[llength $port_lines] != 1} {
      incr shared
      continue
    }
    dict set ports [lindex $port_lines 0 1] $net
  }

  # Build the partition's side of each top net
  set additions {}
  set stitched 0
  foreach net $top_nets {
    lassign $net top_net - conn_lines
    set extra_conn {}
    set extra_caps {}
    set extra_res {}
    set extra_cap 0.0
    set offset 0
    foreach line $conn_lines {
      if {[lindex $line end] ne "pre_sketch"} {
        continue
      }
      set pin_token [lindex $line 1]
      regexp {^(.*):([^:]+)$} $pin_token -> inst_token port
      if {![dict exists $ports $port]} {
        continue
      }
      set inst [expr {[dict exists $top_names $inst_token] ? [dict get $top_names $inst_token] : $inst_token}]
      lassign [dict get $ports $port] part_net - part_conn part_caps part_res
      incr offset 100000
      set node_map [dict create $port $pin_token]
      foreach part_line $part_conn {
        if {[lindex $part_line 0] ne "*I"} {
          continue
        }
        regexp {^(.*):([^:]+)$} [lindex $part_line 1] -> token pin
        set name [expr {[dict exists $part_names $token] ? [dict get $part_names $token] : $token}]
        set full "$inst$top_divider[string map $escape $name]:$pin"
        dict set node_map [lindex $part_line 1] $full
        lappend extra_conn [join [lreplace $part_line 1 1 $full]]
      }
      set translate {node {
        upvar part_net part_net top_net top_net offset offset node_map node_map
        if {[dict exists $node_map $node]} {
          return [dict get $node_map $node]
        }
        if {[regexp {^(.*):(\d+)$} $node -> owner id] && $owner eq $part_net} {
          return "$top_net:[expr {$offset + $id}]"
        }
        return ""
      }}
      foreach cap_line $part_caps {
        set value [lindex $cap_line end]
        set node [apply $translate [lindex $cap_line 1]]
        if {$node eq "" && [llength $cap_line] == 4} {
          set node [apply $translate [lindex $cap_line 2]]
        }
        if {$node eq ""} {
          error "stitch: $part_net: no node of its own in '[join $cap_line]'"
        }
        lappend extra_caps [list $node $value]
        set extra_cap [expr {$extra_cap + $value}]
      }
      foreach res_line $part_res {
        set from [apply $translate [lindex $res_line 1]]
        set to [apply $translate [lindex $res_line 2]]
        if {$from eq "" || $to eq ""} {
          error "stitch: $part_net: resistor '[join $res_line]' leaves the net"
        }
        lappend extra_res [list $from $to [lindex $res_line 3]]
      }
      incr stitched
    }
    if {[llength $extra_conn] || [llength $extra_caps]} {
      dict set additions $top_net [list $extra_conn $extra_caps $extra_res $extra_cap]
    }
  }

  # Copy the top's SPEF with the additions
  set in [open $top_path]
  set out [open $out_path w]
  set current ""
  while {[gets $in line] >= 0} {
    if {[string match "\\*D_NET *" $line]} {
      set current ""
      lassign [regexp -all -inline {\S+} $line] -> name total
      if {[dict exists $additions $name]} {
        set current $name
        lassign [dict get $additions $current] extra_conn extra_caps extra_res extra_cap
        set line "*D_NET $current [expr {$total + $extra_cap}]"
        set section ""
        set last 0
      }
    } elseif {$current ne ""} {
      switch -- $line {
        *CAP {
          foreach conn $extra_conn {
            puts $out $conn
          }
          set section cap
        }
        *RES {
          foreach cap $extra_caps {
            puts $out "[incr last] [join $cap]"
          }
          set extra_caps {}
          set section res
          set last 0
        }
        *END {
          foreach cap $extra_caps {
            puts $out "[incr last] [join $cap]"
          }
          if {[llength $extra_res]} {
            if {$section ne "res"} {
              puts $out *RES
              set last 0
            }
            foreach res $extra_res {
              puts $out "[incr last] [join $res]"
            }
          }
          set current ""
        }
        default {
          regexp {^(\d+) } $line -> last
        }
      }
    }
    puts $out $line
  }
  close $in
  close $out
  list $stitched [dict size $ports] $shared
}

# Read a SPEF and count what it leaves unread
# Warnings of the SPEF reader are counted, since each one is a net or pin of
# the SPEF that the netlist does not have. A failed read goes to the
# session's own fail.
proc read_counted {args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args} message]
  set text [sta::redirect_string_end]
  set unread [regexp -all -line {^Warning 16\d\d: } $text]
  if {$failed} {
    fail "read_spef $args: $message"
  }
  return $unread
}
