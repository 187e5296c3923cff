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

# Take the cells' derate out of the model
# The chip derates the model's arcs again. The FIFO and table macros keep the
# part of their derate that goes beyond the cells'.
foreach type {cell_delay net_delay} {
  set_timing_derate -early 1.0 -$type
  set_timing_derate -late 1.0 -$type
}
set_timing_derate -early 0.95 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.05 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
source $::env(PLATFORM_DIR)/setRC.tcl

# Annotate parasitics
read_spef $results/6_final.spef

# Write the model of this corner
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(PRE_VIEW_DIR)
write_timing_model -scene $corner $::env(PRE_VIEW_DIR)/$::env(DESIGN_NAME)_$::env(PRE_VIEW_NAME).lib
puts "write_views: wrote $::env(PRE_VIEW_DIR)/$::env(DESIGN_NAME)_$::env(PRE_VIEW_NAME).lib"

# Write the abstract once
if {$::env(PRE_VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(PRE_VIEW_DIR)/$::env(DESIGN_NAME).lef
  puts "write_views: wrote $::env(PRE_VIEW_DIR)/$::env(DESIGN_NAME).lef"
}
