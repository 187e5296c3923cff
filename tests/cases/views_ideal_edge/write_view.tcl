# Partition view with scalar checks at an ideal edge

# Write the model straight from write_timing_model
# No input transition is set and the checks are not timed again, as in the
# views of the release build, so the checks carry no derate of their own.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
read_db $::env(RESULTS_DIR)/6_final.odb
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(PRE_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(PRE_VIEW_DIR)
write_timing_model -scene $corner $::env(PRE_VIEW_DIR)/pre_sketch_slow.lib
puts "views_ideal_edge: wrote $::env(PRE_VIEW_DIR)/pre_sketch_slow.lib"
