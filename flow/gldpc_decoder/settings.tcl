# SYNTHESIS
# ABC maps the logic between flops for 650 ps, which leaves the flop's
# clock-to-output and setup, the uncertainty and some wire of the 909 ps.
set synth_vts {R L}
set synth_delay_target_ps 650
set black_boxes {check_proc symbol_store}

# FLOORPLAN
set partitions {check_proc symbol_store}
set core_margin_um 2.0
set top_routing_layer M7

# POWER
# Supply pins are written into the abstract as pieces half the top's M7
# pitch long (see the views stage).
set abstract_supply_segment_um 5.4
set power_pin_layer M7
set partition_strap_clearance_um 1.0

# PLACEMENT
# Every port register stands within reach of its pin. The south edge holds
# the m_axis_ and s_axil_ registers, 67 more with the output slice, and an
# s_axil_ register stood 20.6 um from its pin. The control port keeps more
# than 900 ps of its cycle inside, so 25 um costs it nothing.
set port_register_reach_um 25.0
set place_density 0.60
# The tree clocks a gate ahead of its registers by about this much (the
# input stage's main gate at 296 ps against 499 ps at SS, one-thread
# placement of commit 37fc42d); placement times the enable paths with it.
set place_gate_clock_advance_ps 200
set repair_vts {R L}

# SCAN
# Chains 0 to 9 run through the partitions; the top stitches its own flops.
set scan_chains {
  {scan_in[10] scan_out[10] clk}
  {scan_in[11] scan_out[11] ctrl_clk}
}
set synchronizer_first_stages {*first_stage_reg*}

# CLOCK TREE
# The tree's wires are estimated on M5, which has 19 ohm/um against the
# platform's 51 for clock wires.
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts_wire_layer M5
# The top's registers lie along the L's strips and channels, 450 um end to
# end, with repeaters every 60 um. Leaf clusters of 30 sinks over 60 um gave
# leaf buffers of 80 to 100 ps at SS, and setup -190 ps after repair on the
# partitions' placed views. Clusters of 20 over 40 um gave -42 ps there.
set cts_cluster_size 20
set cts_cluster_diameter_um 40
set cts_buffer_distance_um 60
set cts_clock_ndr root_only

# The partitions and the control clock's tree are brought to the core
# clock's mean register arrival.
set cts_balanced_clocks {clk_ctrl clk_core}
set cts_balance_buffer BUFx4f_ASAP7_75t_L
set cts_balance_tolerance_ps 5
set cts_port_register_branches 1
# The port register groups' target is the mean arrival itself.
set cts_port_target_offset_ps 0
set cts_gate_branches 1
# The tree builder counts each clock gate as a level, so that gated and free
# registers see as many buffers.
set cts_balance_levels 1
set cts_sram_advance_ps 20
# A register or clock gate farther than this from its clock driver gets a
# buffer beside it (FAR CLOCK SINKS): the release run's tree left 11 such
# pins over 50 um, the farthest 141.8 um from its driver.
set cts_max_sink_reach_um 50
# A partition's feed longer than this gets repeaters, each segment at most
# this long, as the tree builder spaces its own buffers (PARTITION FEEDS).
set cts_partition_feed_span_um 60
# The tree's CLOCK NET SPAN step stays off here: with a limit of 70 um the
# routed top's extracted hold miss fell from -42.3 to -22.1 ps, but the
# hold buffers that its global-route estimates called for took sign-off's
# setup to -52.7 ps (record Top: clock estimates against extraction).

# TIMING REPAIR
# Hold repair gets little margin: on a port input it buys its delay out of
# the 100 ps that the partition budget leaves inside, where setup has none
# to spare.
set setup_margin_ps 10
set hold_margin_ps 5

# ROUTING
# Global routing leaves part of each layer free for the detailed router,
# more on the crowded lower layers. Detailed routing waits for setup within
# the limit at global route.
set route_adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
# The ECO stage routes every net again from its guides (flow/eco.tcl), so
# the route stage's detailed route serves its extraction alone: two passes
# put every wire within a track or so of its place, where the release run's
# five passes took 68 minutes.
set route_iterations 2
# Signal wires longer than this get repeaters at global route: 201 um from
# one NAND2x1 read 431 ps of slew at SS once routed.
set route_max_wire_length_um 150
set route_setup_limit_ps -120
# Hold is repaired at global route on every path, inputs too.
set route_hold_repair_inputs 1

# ECO ON THE ROUTED DATABASE
# Surplus hold buffers leave each path 8 ps of hold slack for the wires that
# their removal changes. Slew is repaired to 35% below the limit, which
# covers the 24 ps by which a long routed net read slower than its estimate.
set eco_kept_hold_ps 8.0
set eco_slew_margin 35
# A clock pin above this slew at SS gets a larger driver in the ECO stage:
# about 53 ps at TT, against the 60 ps limit there. At 75 ps (about 57 ps
# at TT) three status registers read 60.7 ps at TT in sign-off, after the
# full detailed route had moved their clock wires (run E3).
set eco_clock_slew_ps 70
# A signal net still above this slew at SS after repair_design gets a
# chain of buffers, one segment of at most eco_long_net_segment_um each
# (flow/gldpc_decoder/eco_repair.tcl).
set eco_long_net_slew_ps 250
set eco_long_net_segment_um 70
set eco_long_net_buffer BUFx4f_ASAP7_75t_R
set eco_route_iterations 12
# The partitions' clock chains and the port register groups are balanced
# again on the extracted routes (CLOCK BALANCE ON EXTRACTED ROUTES).
set eco_clock_balance 1
# The margin pass on the extracted routes takes 5 ps: the full detailed
# route that follows moves every wire, and with 1 ps the release run's
# database came out of it at -5.2 ps of hold at FF (record Top: the ECO
# stage's full detailed route).
set eco_hold_margin_ps 5.0
# A copy's port registers more than this far from the facing registers
# (check_targets allows 30 ps) are reported at the end of the ECO stage. A
# second pass from the first pass's database made the store's copy +33.5 ps
# against +27.3 ps and left hold at -2.3 ps (run record Top: a second ECO
# pass), so the top keeps one pass.
set eco_passes 1
set eco_copy_offset_limit_ps 25.0
