# Hand-off read-back

source [file join [file dirname [info script]] handoff_timing.tcl]
set folder $::env(HANDOFF_DIR)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set kit $::env(FLOW_HOME)/platforms/asap7
set tag "$level $mode $corner"

# Stop at the first fault with its reason
proc refuse {step message} {
  puts "readback: FAIL $::tag $step: $message"
  exit 1
}

proc step {name script} {
  if {[catch {uplevel 1 $script} message]} {
    refuse $name [lindex [split $message \n] 0]
  }
}

# Find the level's files
set own $folder/$level
set files [list $own/$level.lef $own/$level.v $own/$level.spef $own/${level}_$mode.sdc \
  $own/${level}_$corner.lib]
set partition {}
if {$level ne "pre_sketch"} {
  set partition [list $folder/pre_sketch/pre_sketch.lef $folder/pre_sketch/pre_sketch_$corner.lib]
  lappend files {*}$partition
}
foreach path $files {
  if {![file readable $path]} {
    refuse files "no [string map [list $folder/ {}] $path]"
  }
}
puts "readback: $tag from $folder"

# Read the kit's cell views at this corner
# The kit holds a later FF library of the RVT simple cells beside the release
# that sign-off reads. Its XOR, XNOR and half-adder cells have arcs that the
# SS library lacks, so the release is named here, and each corner is timed in
# a session of its own.
set corner_name [dict get {ss SS tt TT ff FF} $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_$release.lib*]
    if {[llength $found] != 1} {
      refuse kit "[llength $found] $group $vt libraries at $corner_name"
    }
    lappend libraries {*}$found
  }
}
lappend libraries $kit/lib/NLDM/fakeregfile_128x64.lib $kit/lib/NLDM/fakeram_256x64.lib

# Read the clock gates as sign-off reads them
# The integration notes ask you to make the same copy of the kit's library.
source [file join [file dirname [info script]] gate_liberty.tcl]
step kit {
  set libraries [lmap path $libraries { gate_liberty_copy $path $::env(HANDOFF_SCRATCH) }]
}
if {[llength $partition]} {
  lappend libraries [lindex $partition 1]
}
set cells {}
step liberty {
  define_corners $corner
  foreach path $libraries {
    read_liberty $path
  }
  foreach cell [get_lib_cells */*] {
    dict set cells [get_name $cell] 1
  }
}
set lefs [list $kit/lef/asap7_tech_1x_201209.lef \
  {*}[lmap vt {R L SL} { string cat $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }] \
  $kit/lef/fakeregfile_128x64.lef $kit/lef/fakeram_256x64.lef]
if {[llength $partition]} {
  lappend lefs [lindex $partition 0]
}
step lef {
  foreach path $lefs {
    read_lef $path
  }
}
puts "readback: $tag read [llength $libraries] libraries and [llength $lefs] LEF files"

# Link the netlist
step link {
  read_verilog $own/$level.v
  link_design $level
}
set block [ord::get_db_block]
set unresolved {}
set instances 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getMTermCount] && ![dict exists $cells $master]} {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    lappend unresolved "[$inst getName] ($master)"
  }
  incr instances
}
if {[llength $unresolved]} {
  refuse link "[llength $unresolved] instances without a Liberty cell, first [lindex $unresolved 0]"
}
puts "readback: $tag linked $instances instances, every one with its Liberty cell"

# Compare the level's own abstract and timing view with its ports
set ports [lsort [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]]
set abstract [open $own/$level.lef]
set text [read $abstract]
close $abstract
set lef_pins [lsort -unique [lmap {line pin} [regexp -all -inline -line {^\s*PIN\s+(\S+)\s*$} $text] {
  if {$pin in {VDD VSS}} continue
  set pin
}]]
if {$lef_pins ne $ports} {
  refuse lef "$level.lef has [llength $lef_pins] signal pins, the netlist [llength $ports] ports"
}
set view [open $own/${level}_$corner.lib]
set text [read $view]
close $view
set lib_names [lsort -unique [lmap {line pin} [regexp -all -inline -line {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $text] {
  if {$pin in {VDD VSS}} continue
  regsub {\[\d+\]$} $pin {}
}]]
set bus_ports [lsort -unique [lmap port $ports { regsub {\[\d+\]$} $port {} }]]
if {$lib_names ne $bus_ports} {
  refuse liberty "${level}_$corner.lib names [llength $lib_names] ports, the netlist [llength $bus_ports]"
}
puts "readback: $tag LEF and Liberty view match the [llength $ports] ports"

# Annotate the extraction
step spef {
  read_spef $own/$level.spef
}
# The tree's dummy loads and the unused inputs drive nothing, so a driver
# without a load is passed over.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend unannotated $name
    continue
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap load [get_pins -quiet -of_objects $net] {
    if {[get_full_name $load] eq $name || [get_property $load direction] ne "input"} continue
    set load
  }]
  if {[llength $loads]} {
    lappend unannotated $name
  }
}
if {![regexp {Found \d+ unannotated drivers} $annotation] || [llength $unannotated]} {
  refuse spef "[llength $unannotated] drivers without parasitics, first [lindex $unannotated 0]"
}
puts "readback: $tag every net annotated from $level.spef"

# Read the constraints, refusing a name that matches nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::handoff::real_$command
  proc ::$command {args} [format {
    set found [::handoff::real_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "%1$s [lindex $args end]"
    }
    return $found
  } $command]
}
step sdc {
  read_sdc $own/${level}_$mode.sdc
}
if {[llength $::unmatched]} {
  refuse sdc "[llength $::unmatched] patterns match nothing, first [lindex $::unmatched 0]"
}
handoff::analysis_settings
puts "readback: $tag read ${level}_$mode.sdc, every name matched"

# Check that every endpoint is constrained
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  refuse check_setup [string map {\n { }} $setup_report]
}
puts "readback: $tag check_setup clean, no unconstrained endpoint or unclocked register"

# Report the worst slacks
set slacks [handoff::endpoint_slacks [list $corner]]
foreach side {max min} {
  set worst($side) 1e30
  dict for {key slack} $slacks {
    if {[lindex $key 1] eq $side && $slack < $worst($side)} {
      set worst($side) $slack
    }
  }
}
puts [format "readback: %s worst setup %+.1f ps, worst hold %+.1f ps, %d endpoints" \
  $tag $worst(max) $worst(min) [llength [dict keys [dict filter $slacks key [list $corner_name max *]]]]]
if {$worst(max) < 0 || $worst(min) < 0} {
  refuse slack "negative slack"
}
puts "readback: $tag pass"
