# pre_sketch timing and abstract views

# Load one corner only
# With more than one corner in the session, the fast model gets the slow
# corner's delays.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set stage $::env(PRE_VIEW_STAGE)
set results $::env(RESULTS_DIR)
read_db $results/$stage.odb
puts "write_views: $stage.odb, corner $corner"

# Read the constraints for a view
# The SDC leaves out set_driving_cell for a view, because write_timing_model
# adds the driver's delay into every arc.
set ::timing_view 1
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(PRE_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Annotate parasitics
if {[string match 6_* $stage]} {
  read_spef $results/6_final.spef
} else {
  estimate_parasitics -placement
}

# Write the model of this corner
# The SDC's derates stay in the session for the checks. The grids span the
# slews that the top delivers at the partition's pins in the release build,
# up to 160 ps on a data pin and 33 ps on clk_core at SS.
set_clock_latency -source 0 [all_clocks]

# Take the clock-to-output arcs on the hold side in the fast view
# A Liberty arc has one table, and the fast view serves hold, where the
# early arrival binds. The slow and typical views keep the late one.
set output_side [expr {$corner eq "fast" ? "min" : "max"}]
source $::env(PRE_COMMON_DIR)/view_tables.tcl
file mkdir $::env(PRE_VIEW_DIR)
view_write $::env(PRE_VIEW_DIR)/$::env(DESIGN_NAME)_$::env(PRE_VIEW_NAME).lib $corner \
  {0 15 30 60 100 160 240 320} {0 20 40} $output_side \
  [expr {[string match 6_* $stage] ? "$results/6_final.spef" : ""}]

# Write the abstract once
if {[info exists ::env(PRE_VIEW_LEF)] && $::env(PRE_VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
  puts "write_views: wrote $results/$::env(DESIGN_NAME).lef"
}
