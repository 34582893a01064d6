# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk]
create_clock -name clk_ctrl -period 10000 [get_ports ctrl_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The chip delivers clk and ctrl_clk with up to 20 ps of skew between the
# pins, which no tree inside the block can see, so it is added between them.
set_clock_uncertainty -setup 47 -from clk_core -to clk_ctrl
set_clock_uncertainty -setup 47 -from clk_ctrl -to clk_core
set_clock_uncertainty -hold 28 -from clk_core -to clk_ctrl
set_clock_uncertainty -hold 28 -from clk_ctrl -to clk_core

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has a typical view only, read at every corner, so it
# takes twice the derate, on its timing checks as well as its arcs. The
# timer applies a check's late factor to setup checks and its early factor
# to hold checks, so both factors are 1.10: the 50 ps setup and hold times
# are timed as 55 ps.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# The partitions' timing models are written without derates, so their arcs
# take the factors above. A hold check of a model is mostly the capturing
# register's clock latency inside the partition, which takes the late
# factor at hold, so the check takes it whole. Every hold check of the
# models is positive, so the factor makes it harder. The setup checks are
# all negative and would need a late factor below 1, which sign-off refuses
# as one that helps, so they take none and read about 5% of the partition's
# clock latency easy. Flat timing, which links the partitions' netlists
# instead and has no such cells, times those paths in full.
set partition_models [get_lib_cells -quiet {*/check_proc */symbol_store}]
if {[llength $partition_models]} {
  set_timing_derate -early -cell_check 1.05 $partition_models
}

# TEST PINS
# Scan shift: every flop takes its scan input, and the reset synchronizers
# pass the pins straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
# The flow can count the delays from one corner's own register instead
# (port_reference, flow/load.tcl).
if {[info commands port_reference] ne ""} {
  set core_clock [port_reference clk_core]
  set control_clock [port_reference clk_ctrl]
} else {
  set core_clock [at_mean_arrival clk_core]
  set control_clock [at_mean_arrival clk_ctrl]
}

# READ-DATA STREAM
set read_inputs [get_ports {rd_data* rd_valid rd_last}]
set_input_delay {*}$core_clock -max 360 $read_inputs
set_input_delay {*}$core_clock -min 0 $read_inputs
set_output_delay {*}$core_clock -max 360 [get_ports rd_ready]
set_output_delay {*}$core_clock -min 0 [get_ports rd_ready]

# CORRECTED-DATA STREAM
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay {*}$core_clock -max 450 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max 450 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# CONTROL PORT
set control_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
  s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$control_clock -max 820 $control_inputs
set_input_delay {*}$control_clock -min 0 $control_inputs
set_output_delay {*}$control_clock -max 820 $control_outputs
set_output_delay {*}$control_clock -min 0 $control_outputs

# SCAN CHAINS
# Chains 0 to 10 are clocked by clk_core and chain 11 by clk_ctrl. The tester
# takes 40% of the shift cycle on each side.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_clock -max 4000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 4000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$control_clock -max 4000 [get_ports {scan_in[11]}]
set_input_delay {*}$control_clock -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$control_clock -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$control_clock -min 0 [get_ports {scan_out[11]}]

# RESETS
# In shift the synchronizers are bypassed, so rst_n reaches the synchronous
# reset of every core flop directly. The tester holds it still while the
# clocks run, so one shift cycle bounds it and it has no hold requirement.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ctrl_rst_n likewise reaches every control flop directly in shift, and the
# tester holds it still while the clocks run.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]
