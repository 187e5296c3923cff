# wolffish_pre functional mode

# Core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Report clock
create_clock -name clk_rpt -period 1250 [get_ports clk_rpt]
set_clock_uncertainty -setup 35 [get_clocks clk_rpt]
set_clock_uncertainty -hold 8 [get_clocks clk_rpt]

# Propagate both clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The FIFO and table macros have only a typical view, so they take twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# Test ports
# Scan is off in this mode. The flow sets SCAN_PORTS_FREE to leave both ports
# timed instead, so that the shift paths get hold repair.
set scan_free [expr {[info exists ::env(SCAN_PORTS_FREE)] && $::env(SCAN_PORTS_FREE)}]
if {!$scan_free} {
  # Functional mode: no scan test, no shift
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Neighbours on the chip
# A timing view leaves out the driver, because write_timing_model adds its
# delay into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set report [at_mean_arrival clk_rpt]

# Descriptor interface, clk_core
set_input_delay {*}$core -max 400 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max 400 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# Report interface, clk_rpt
set_input_delay {*}$report -max 625 [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$report -min 0 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$report -max 625 [get_ports rpt_ready]
set_output_delay {*}$report -min 0 [get_ports rpt_ready]

# Result interface, clk_core
set_output_delay {*}$core -max 450 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# Scan chain ends
# Chains 0 to 70 run on clk_core and chain 71 on clk_rpt. The chains carry no
# data in this mode, but a port without a budget is not timed. Each end takes
# the budget of its neighbours: scan_in that of the descriptor or report
# inputs on the west edge, scan_out that of the results on the east edge, or
# of rpt_ready for chain 71. The shift mode times them against the tester.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 71} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 450 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$report -max 625 [get_ports {scan_in[71]}]
set_input_delay {*}$report -min 0 [get_ports {scan_in[71]}]
set_output_delay {*}$report -max 625 [get_ports {scan_out[71]}]
set_output_delay {*}$report -min 0 [get_ports {scan_out[71]}]

# Free test ports in the flow, which reach registers of both clocks
if {$scan_free} {
  set_input_delay {*}$core 0 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$report 0 -add_delay [get_ports {scan_en scan_mode}]
  # Each clock's delay times only its own registers. Paths across the two
  # unrelated functional clocks through these ports are not real.
  set_false_path -from [get_clocks clk_core] -through [get_ports {scan_en scan_mode}] -to [get_clocks clk_rpt]
  set_false_path -from [get_clocks clk_rpt] -through [get_ports {scan_en scan_mode}] -to [get_clocks clk_core]
  # Both ports switch only at the 100 MHz shift clock or between tests, so
  # their paths get one shift period, ten core or eight report periods. The
  # partitions' views ask most of a core period as setup time on scan_en, for
  # their own buffer tree to every scan flop.
  set_multicycle_path -setup 10 -from [get_ports {scan_en scan_mode}] -to [get_clocks clk_core]
  set_multicycle_path -setup 8 -from [get_ports {scan_en scan_mode}] -to [get_clocks clk_rpt]
  # Keep their hold checks at the launch edge
  set_multicycle_path -hold 9 -from [get_ports {scan_en scan_mode}] -to [get_clocks clk_core]
  set_multicycle_path -hold 7 -from [get_ports {scan_en scan_mode}] -to [get_clocks clk_rpt]
}

# Resets
# rst_core_n and rst_rpt_n are asynchronous at the pins, and each reaches only
# the first stage of its own synchronizer. One clk_core period, 1000 ps, the
# shorter of the two, bounds that delay, and hold does not apply. The input
# delay of 0 only names each pin's clock, so that the bound counts as a
# constrained path.
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins {u_reset.u_core_sync.first_stage*/D}]
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins {u_reset.u_core_sync.first_stage*/D}]
set_input_delay {*}$report 0 [get_ports rst_rpt_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_rpt_n] -to [get_pins {u_reset.u_rpt_sync.first_stage*/D}]
set_false_path -hold -from [get_ports rst_rpt_n] -to [get_pins {u_reset.u_rpt_sync.first_stage*/D}]

# Crossings into clk_rpt
# The clocks are asynchronous, but no set_clock_groups is given, because
# OpenSTA then drops the bounds below as well. Any other path between the
# clocks is timed as if they were related, so it shows as a failure.
# The FIFO's Gray read pointer, its flush flags and the core reset's quiesce
# flag enter two-flop synchronizers. One clk_core period, 1000 ps, bounds each
# path, so the pointer's bits never arrive a full period of either clock
# apart, and hold across the unrelated clocks does not apply.
set to_report [get_pins {u_fifo.u_write.u_read_pointer_sync.first_stage*/D
  u_fifo.u_write.u_acknowledge_sync.first_stage*/D
  u_fifo.u_write.u_core_flush_sync.first_stage*/D
  u_reset.u_quiesce_sync.first_stage*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to $to_report
set_false_path -hold -from [get_clocks clk_core] -to $to_report

# Crossings into clk_core
# The FIFO's Gray write pointer and its flush request, bounded alike.
set to_core [get_pins {u_fifo.u_read.u_write_pointer_sync.first_stage*/D
  u_fifo.u_read.u_write_request_sync.first_stage*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_rpt] -to $to_core
set_false_path -hold -from [get_clocks clk_rpt] -to $to_core
