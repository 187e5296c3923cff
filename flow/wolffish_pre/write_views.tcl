# wolffish_pre timing and abstract views

# Load one corner only
# With more than one corner in the session, the fast model gets the slow
# corner's delays.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set results $::env(RESULTS_DIR)
read_db $results/6_final.odb
puts "write_views: 6_final.odb, corner $corner"

# Read the constraints for a view
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(PRE_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Annotate parasitics
read_spef $results/6_final.spef

# Write the model of this corner
# The SDC's derates stay in the session for the checks.
set_clock_latency -source 0 [all_clocks]

# Take the clock-to-output arcs on the hold side in the fast view
# A Liberty arc has one table, and the fast view serves hold, where the
# early arrival binds. The slow and typical views keep the late one.
set output_side [expr {$corner eq "fast" ? "min" : "max"}]
source $::env(PRE_COMMON_DIR)/view_tables.tcl
file mkdir $::env(PRE_VIEW_DIR)
view_write $::env(PRE_VIEW_DIR)/$::env(DESIGN_NAME)_$::env(PRE_VIEW_NAME).lib $corner \
  {0 15 30 60 100 160 240 320} {0 20 40} $output_side \
  $results/6_final.spef

# Write the abstract once
if {$::env(PRE_VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(PRE_VIEW_DIR)/$::env(DESIGN_NAME).lef
  puts "write_views: wrote $::env(PRE_VIEW_DIR)/$::env(DESIGN_NAME).lef"
}
