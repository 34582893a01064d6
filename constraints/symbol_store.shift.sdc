# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# TEST PINS
# Scan shift: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PARTITION BUDGETS
# Every partition port is registered inside. An input may take 100 ps of the
# cycle inside and an output 250 ps, so the outside delays are 9,900 and
# 9,750 ps from the mean clock arrival.
# Every output must hold for 40 ps after the mean arrival, which its port
# register and output buffer give at FF (clock to output 27 ps and more).
# The store's inputs may change 60 ps after the mean arrival at the
# earliest: the top's wires and facing registers hold the other 20 ps, where
# a path has hundreds of ps of setup to spare, while inside the store every
# ps of hold bought with a buffer cost about 2.7 ps of the input's 100 ps of
# setup at SS (the store's port budget record).
source /opt/signoff/sdc.tcl
# The flow can count the delays from one corner's own register instead
# (port_reference, flow/load.tcl).
if {[info commands port_reference] ne ""} {
  set core_clock [port_reference clk_core]
} else {
  set core_clock [at_mean_arrival clk_core]
}

# RESET AND SCHEDULER
set control_inputs [get_ports {rst_n sched_start sched_slot sched_kind sched_drain}]
set control_outputs [get_ports {sched_ready sched_loaded* sched_first* sched_written*}]
set_input_delay {*}$core_clock -max 9900 $control_inputs
set_input_delay {*}$core_clock -min 60 $control_inputs
set_output_delay {*}$core_clock -max 9750 $control_outputs
set_output_delay {*}$core_clock -min -40 $control_outputs

# LOAD
set load_inputs [get_ports {ld_valid ld_data* ld_last}]
set_input_delay {*}$core_clock -max 9900 $load_inputs
set_input_delay {*}$core_clock -min 60 $load_inputs
set_output_delay {*}$core_clock -max 9750 [get_ports ld_ready]
set_output_delay {*}$core_clock -min -40 [get_ports ld_ready]

# PROCESSOR LANES AND CORRECTIONS
set fix_inputs [get_ports {fix_valid* fix_bank* fix_word* fix_mask* fix_data*}]
set_input_delay {*}$core_clock -max 9900 $fix_inputs
set_input_delay {*}$core_clock -min 60 $fix_inputs
set_output_delay {*}$core_clock -max 9750 [get_ports {lane_valid* lane_data*}]
set_output_delay {*}$core_clock -min -40 [get_ports {lane_valid* lane_data*}]

# DRAIN
set drain_outputs [get_ports {drn_valid drn_row* drn_cycle* drn_data*}]
set_input_delay {*}$core_clock -max 9900 [get_ports drn_ready]
set_input_delay {*}$core_clock -min 60 [get_ports drn_ready]
set_output_delay {*}$core_clock -max 9750 $drain_outputs
set_output_delay {*}$core_clock -min -40 $drain_outputs

# SCAN CHAINS
set_input_delay {*}$core_clock -max 9900 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 60 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 9750 [get_ports scan_out*]
set_output_delay {*}$core_clock -min -40 [get_ports scan_out*]
