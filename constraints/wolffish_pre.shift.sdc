# wolffish_pre scan shift mode

# Core clock at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Report clock at the shift rate
create_clock -name clk_rpt -period 10000 [get_ports clk_rpt]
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
# Scan test: resets held inactive and clock gates open. scan_en stays free, so
# that both the shift and the capture cycle are timed.
set_case_analysis 1 [get_ports scan_mode]

# Neighbours on the chip
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set report [at_mean_arrival clk_rpt]

# Functional ports, timed in the capture cycle with their functional budgets
set_input_delay {*}$core -max 400 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max 400 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]
set_input_delay {*}$report -max 625 [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$report -min 0 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$report -max 625 [get_ports rpt_ready]
set_output_delay {*}$report -min 0 [get_ports rpt_ready]
set_output_delay {*}$core -max 450 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# Scan chain ends and scan enable
# Chains 0 to 70 shift on clk_core and chain 71 on clk_rpt. The tester is
# given half of each shift cycle. scan_en reaches the scan flops of both clocks.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 71} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 5000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 5000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$report -max 5000 [get_ports {scan_in[71]}]
set_input_delay {*}$report -min 0 [get_ports {scan_in[71]}]
set_output_delay {*}$report -max 5000 [get_ports {scan_out[71]}]
set_output_delay {*}$report -min 0 [get_ports {scan_out[71]}]
# scan_en is timed against the core clock alone, since the tester drives it
# with the core chains. It also reaches the report clock's scan flops, whose
# tree arrives about 340 ps before the core's, so their hold gains that much
# and their setup keeps most of the other half period.
set_input_delay {*}$core -max 5000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Resets
# rst_core_n and rst_rpt_n are asynchronous at the pins, and each reaches only
# the first stage of its own synchronizer. The functional bound of 1000 ps
# holds in this mode too, and hold does not apply. The input delay of 0 only
# names each pin's clock, so that the bound counts as a constrained path.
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
# flag enter two-flop synchronizers. The layout is the functional one, so the
# functional bound of 1000 ps stays, and hold across the unrelated clocks does
# not apply.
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
