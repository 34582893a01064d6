# CLOCK
create_clock -name clk_core -period 909 [get_ports clk]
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
# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# REGISTER FILE HOLD
# Flat timing of the routed top read the register files' write inputs 0.5 ps
# better than this block alone, where other blocks of this kit read 4 to
# 6 ps worse. Their hold is repaired with 6 ps beyond the core's uncertainty.
# A pin's uncertainty replaces its clock's for both checks, so the write clock
# pins name the core's setup uncertainty as well.
set_clock_uncertainty -setup 27 [get_pins */wclk]
set_clock_uncertainty -hold 14 [get_pins */wclk]

# DRIVE AND LOAD
# The top's routed tree gives the clock pin 28 ps of transition at SS, and
# the driving cell gives it 29 ps, so the driving cell stands for it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PARTITION BUDGETS
# Every partition port is registered inside. An input may take 100 ps of the
# cycle inside and an output 250 ps, so the outside delays are 809 and 659 ps
# from the mean clock arrival.
# Every output must hold for 40 ps after the mean arrival, which its port
# register and output buffer give at FF (clock to output 27 ps and more), so
# an input may change 40 ps after the mean arrival at the earliest. At 15 ps
# each, the inputs took two or three hold buffers that cost 55 to 100 ps of
# their setup at SS.
source /opt/signoff/sdc.tcl
# The flow can count the delays from one corner's own register instead
# (port_reference, flow/load.tcl).
if {[info commands port_reference] ne ""} {
  set core_clock [port_reference clk_core]
} else {
  set core_clock [at_mean_arrival clk_core]
}

# RESET AND CONFIGURATION
set setup_inputs [get_ports {rst_n cfg_threshold* cfg_erase}]
set_input_delay {*}$core_clock -max 809 $setup_inputs
set_input_delay {*}$core_clock -min 40 $setup_inputs

# COMMANDS AND LANES
set lane_inputs [get_ports {cmd_valid cmd_kind cmd_index* cmd_group* lane_valid lane_data*}]
set_input_delay {*}$core_clock -max 809 $lane_inputs
set_input_delay {*}$core_clock -min 40 $lane_inputs

# CORRECTIONS AND STATUS
set result_outputs [get_ports {fix_valid* fix_bank* fix_word* fix_mask* fix_data*
  sts_valid sts_fail sts_clean sts_count* sts_strong}]
set_output_delay {*}$core_clock -max 659 $result_outputs
set_output_delay {*}$core_clock -min -40 $result_outputs

# SCAN CHAINS
set_input_delay {*}$core_clock -max 809 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 40 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 659 [get_ports scan_out*]
set_output_delay {*}$core_clock -min -40 [get_ports scan_out*]
