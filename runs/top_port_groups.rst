Top: why m_axis_tready misses setup
===================================

The top has missed setup from m_axis_tready into the m_axis_tdata port
registers in every build since the output register slice (-36.3 ps in the
sign-off of the rebuild of commit a26c95c). This record reads the paths at
the clock tree stage of a build of the top made for the purpose, and names
the cause. It changes nothing yet.

The build
---------

The top was built from synthesis to the tree stage at twelve threads with
the flow of commit dcf5872, check_proc's final views from the same commit,
and symbol_store views written by the views stage from the store's routed
database (before its ECO stage), since its final views did not exist yet.
The tree stage reported::

    [INFO FLW-0052] u_cp0   -2.6 ps from its target arrival of 340.3 ps, fed from clknet_0_clk
    [INFO FLW-0052] u_cp1   18.2 ps from its target arrival of 340.3 ps, fed from clk_macro_branch
    [INFO FLW-0052] u_store  9.0 ps from its target arrival of 234.7 ps, fed from clk_macro_branch
    [INFO FLW-0057] 10 port register groups from 476.1 to 495.8 ps against a mean arrival of 495.3 ps and a target of 478.9 ps

The paths
---------

Both ends of the budget count from one register, the one whose clock
arrival lies nearest the mean at every corner (``at_mean_arrival``). Here it
is ``u_output_stage.g_buffer[0].g_byte[103].stored[1]_reg``, behind a fill
clock gate. The paths below are timed on the tree stage's database with
its own wire estimate for clocks (M5); a first reading with the platform's
clock wire resistance (51 ohm/um, against 19 on M5) gave about twice these
offsets and is not used. Clock arrivals in ps after the clock edge at the
port, as the checks use them (late for the reference at SS, early for the
capturing register at SS, and the other way round at FF):

===================================  ==========  ==========
Register                             SS setup    FF hold
===================================  ==========  ==========
reference (stored[1] of byte 103)    488.4       253.3
m_axis_tdata[13] (port_clock_2)      435.1       -
skid_valid (port_clock_9)            -           287.1
===================================  ==========  ==========

At SS the tdata register captures 53 ps before the reference launches
tready, which takes 53 ps of the 459 ps that the budget leaves tready
inside; the path met setup by 19.9 ps at the tree. At FF the skid register
captures 34 ps after the reference, and tready, which may change 0 ps after
the reference, missed hold by 1.3 ps::

    0.00  253.28 ^ input external delay
   11.27  265.32 ^ hold3704/Y (BUFx2_ASAP7_75t_R)
   11.75  277.07 ^ input2287/Y (BUFx2_ASAP7_75t_R)
    7.70  284.77 v _09686_/Y (NOR2x1_ASAP7_75t_L)
    9.87  294.64 v _10194_/Y (AND3x1_ASAP7_75t_L)
  287.08   u_output_stage.skid_valid_reg/CLK (capture, through seven delay buffers)
           -1.33   slack (VIOLATED)

Every later stage repairs such hold misses with buffers on tready's
fan-out, and each of them costs about 2.7 times its FF delay in setup at
SS: after routing and the ECO stage's hold repair, the rebuild of commit
a26c95c missed setup on this path by 22.1 ps in the flow and 36.3 ps at
sign-off.

Cause
-----

Two effects add up. The reference and the port groups share only the
tree's root, so the 5% derate opens a gap of about 5% of each side's own
delay at every corner (about 45 ps at SS here). And the port groups are
brought to the target at SS alone (``arrival_max_rise``): the reference's
clock passes a gate and two loaded levels of buffers, and arrives at FF
after 0.52 of its SS time, while a group behind a chain of lightly loaded
delay buffers arrives after about 0.63. Balanced at SS, such a group is
late at FF, which is where tready's hold is lost. The same mix may lie
behind the symbol store's port group spread and behind the check
processors' clock pins, which were 39 to 59 ps off the top's facing
registers after routing where the tree stage put them within 18 ps; that
was not checked on their paths.

A feed with repeaters every 60 um was tried on a copy of the placement
(commit 72dec7d): no group of the top has a feed longer than that, so the
tree came out the same, and the change was reverted (commit 9efcf5b).

Next
----

- Balance each port group at both corners: measure the group and the
  reference at FF as well as at SS, and give a group the mix of cells and
  loads that the reference has, or take the port groups' delay from the
  same kind of gate and buffers.
- Let the port registers share more of the reference's path (a common
  branch below the root), which takes the derate off the shared part.
- Until then, tready's hold at FF is bought with buffers whose setup cost
  the path cannot pay; the miss stays listed.

After routing
-------------

The same build routed in 1 h 45 min at twelve threads beside other runs,
to 0 markers. On extracted parasitics (before the ECO stage):

=================================  ==================  ==================
Figure (flow, SS setup, FF hold)   Rebuild of a26c95c  This build
=================================  ==================  ==================
Setup WNS routed, extracted        -9.4 ps             -21.1 ps (1 endpoint)
Hold WNS routed, extracted         -15.8 ps            -30.9 ps (TNS -0.36 ns)
Port register skew, SS / FF        -                   64.1 / 56.3 ps
=================================  ==================  ==================

The tready paths meet setup here (m_axis_tdata[8] +11.3 ps, the worst of
them). The worst setup endpoint is u_input_stage.ready_reg, and the hold
misses are scan inputs of the output stage's row buffers (21 endpoints, to
-30.9 ps), the D pins of the top's ld_data registers (32, to -5.8 ps),
the input stage's spare data (29) and the control port's acknowledge
synchronizer (-8.3 ps). None of them is a store pin. The store's views in
this build came from its routed database, before its ECO stage, until the
top's ECO stage, which read its final views.

The ECO stage of commit 9efcf5b on this routed top, with the store's final
views: no surplus hold buffer, one clock driver one size larger for slew,
76 hold buffers for real misses and 224 more for the margin, 707 nets
routed again. Its incremental detailed route went from 889 to 197 markers
and then stopped on a pin without an access point, as at the store, and
the stage fell back to the full detailed route::

    [INFO FLW-0074] 1 clock drivers one size larger for slew: clkbuf_leaf_20_clk_regs {BUFx12f_ASAP7_75t_L 77.4 ps}
    [ERROR DRT-1231] Pin u_control_regs.reset_age\[1\]_reg/SI does not have access point
    [WARNING FLW-0072] u_control_regs.reset_age\[1\]_reg/SI had no access point; 11762 nets lose their wires for a full detailed route

That route had not ended when this record was written, so the build has no
ECO figures and no sign-off run.
