# wolffish_pre buffers at the partition pins

# Buffer every far signal at its partition pin
# The partition's timing views give its pins no slew limit, so repair leaves
# the wire into an input, or out of an output, as long as the far cell allows.
# Flat timing saw a 639 ps edge at a chain input of the northeastern
# partition. A net whose far end is more than PARTITION_PIN_REACH_UM from the
# pin gets a buffer just outside the partition's edge at the pin, and repair
# then drives the rest of the wire against the buffer's own limits.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(PARTITION_PIN_REACH_UM) * $dbu}]
set master_name BUFx4_ASAP7_75t_L

# Return the centre of a box in database units
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return the farthest distance from a point to the other pins of a net
proc far_end {net x y skip} {
  set far 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $skip} {
      continue
    }
    lassign [box_centre [$iterm getBBox]] px py
    set far [expr {max($far, abs($px - $x) + abs($py - $y))}]
  }
  foreach bterm [$net getBTerms] {
    lassign [box_centre [$bterm getBBox]] px py
    set far [expr {max($far, abs($px - $x) + abs($py - $y))}]
  }
  return $far
}

set inputs 0
set outputs 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "pre_sketch"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_centre [$iterm getBBox]] x y
    if {[far_end $net $x $y $iterm] <= $reach} {
      continue
    }

    # Stand the buffer 1.5 um outside the edge nearest the pin
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    set offset [expr {round(1.5 * $dbu)}]
    switch $side {
      0 { set x [expr {[$box xMin] - $offset}] }
      1 { set x [expr {[$box xMax] + $offset}] }
      2 { set y [expr {[$box yMin] - $offset}] }
      3 { set y [expr {[$box yMax] + $offset}] }
    }
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      insert_buffer -buffer_cell $master_name -load_pins [get_pins $pin_name] -location $location \
        -buffer_name partition_input_$inputs -net_name partition_input_wire_$inputs
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      insert_buffer -buffer_cell $master_name -net [get_nets [$net getName]] -location $location \
        -buffer_name partition_output_$outputs -net_name partition_output_wire_$outputs
      incr outputs
    }
  }
}
puts "partition pins: $inputs input and $outputs output buffers within [expr {$reach / $dbu}] um reach"

# Buffer the northern partitions' wires at the centre cross
# A wire between the strip and a northern partition climbs the vertical
# channel and turns into the horizontal one at the cross. Repair buffers such
# a wire along its straight estimate, which crosses a partition, so routed it
# came out up to 1.6 times as slow as estimated. A buffer at the cross splits
# it where it turns. A second buffer at the foot of the vertical channel
# splits it again where it leaves the strip, since repair had also buffered
# the part below the cross along a straight line through a southern partition
# (flat timing read -1.9 ps at u_sketch_l3 on scan_in[54]).
set boxes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pre_sketch"} continue
  $inst getBBox
}]
set middle_x [expr {[[$block getDieArea] xMax] / 2}]
set middle_y [expr {[tcl::mathop::+ {*}[lmap box $boxes {$box yMin}]] / [llength $boxes]}]
set west_edge [tcl::mathfunc::max {*}[lmap box $boxes {expr {[$box xMin] < $middle_x ? [$box xMax] : 0}}]]
set east_edge [tcl::mathfunc::min {*}[lmap box $boxes {expr {[$box xMin] < $middle_x ? 1e12 : [$box xMin]}}]]
set south_top [tcl::mathfunc::max {*}[lmap box $boxes {expr {[$box yMin] < $middle_y ? [$box yMax] : 0}}]]
set north_bottom [tcl::mathfunc::min {*}[lmap box $boxes {expr {[$box yMin] < $middle_y ? 1e12 : [$box yMin]}}]]
set south_bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set cross_x [expr {($west_edge + $east_edge) / 2}]
set cross_y [expr {($south_top + $north_bottom) / 2}]
set cross [list [expr {$cross_x / double($dbu)}] [expr {$cross_y / double($dbu)}]]
set foot [list [expr {$cross_x / double($dbu)}] [expr {($south_bottom - 1.5 * $dbu) / double($dbu)}]]

# Return whether a net has a pin south of the horizontal channel
proc reaches_south {net limit} {
  foreach iterm [$net getITerms] {
    lassign [box_centre [$iterm getBBox]] x y
    if {$y < $limit} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [box_centre [$bterm getBBox]] x y
    if {$y < $limit} {
      return 1
    }
  }
  return 0
}

set crossings 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^partition_(input|output)_[0-9]+$} $name -> kind]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y <= $south_top} {
    continue
  }
  if {$kind eq "input"} {
    set net [[$inst findITerm A] getNet]
    if {[reaches_south $net $south_top]} {
      set cross_buffer [insert_buffer -buffer_cell $master_name -load_pins [get_pins $name/A] -location $cross \
        -buffer_name partition_cross_$crossings -net_name partition_cross_wire_$crossings]
      insert_buffer -buffer_cell $master_name -load_pins [get_pins [get_full_name $cross_buffer]/A] -location $foot \
        -buffer_name partition_foot_$crossings -net_name partition_foot_wire_$crossings
      incr crossings
    }
  } else {
    set net [[$inst findITerm Y] getNet]
    if {[reaches_south $net $south_top]} {
      set cross_buffer [insert_buffer -buffer_cell $master_name -net [get_nets [$net getName]] -location $cross \
        -buffer_name partition_cross_$crossings -net_name partition_cross_wire_$crossings]
      set cross_net [get_nets -of_objects [get_pins [get_full_name $cross_buffer]/Y]]
      insert_buffer -buffer_cell $master_name -net $cross_net -location $foot \
        -buffer_name partition_foot_$crossings -net_name partition_foot_wire_$crossings
      incr crossings
    }
  }
}
puts [format "partition pins: %d buffers at the centre cross (%.2f, %.2f) and as many at the channel's foot (%.2f, %.2f)" \
  $crossings {*}$cross {*}$foot]

# Repair the wires to the new buffers
global_connect
estimate_parasitics -placement
repair_design_helper
