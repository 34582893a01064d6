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
clock gate. Its clock and that of two m_axis_tdata registers, in ps after
the clock edge at the port (placement parasitics):

===================================  ==========  ==========  =========
Register                             SS          FF          FF / SS
===================================  ==========  ==========  =========
reference (stored[1] of byte 103)    553.5       319.6       0.58
m_axis_tdata[52] (port_clock_7)      465.5       -           -
m_axis_tdata[14] (port_clock_2)      -           438.6       -
===================================  ==========  ==========  =========

At SS the tdata register captures 88 ps before the reference, which takes
88 ps from the 459 ps that the budget leaves tready inside; the path meets
setup by only 3.5 ps at the tree, before any hold buffer. At FF the tdata
register captures 119 ps after the reference, so that tready, which may
change 0 ps after the reference, misses hold by 9.6 ps at the tree::

    0.00  319.61   input external delay  (reference, FF)
   11.89  332.23 v hold3704/Y (BUFx2_ASAP7_75t_R)
   12.22  344.45 v input2287/Y (BUFx2_ASAP7_75t_R)
   23.93  368.39 v _09688_/Y (OA21x2_ASAP7_75t_L)
   40.68  409.06 v place1792/Y (BUFx6f_ASAP7_75t_L)
   33.78  442.85 v _09836_/Y (OA21x2_ASAP7_75t_L)
  103.25  328.02 ^ clkbuf_leaf_5_clk/Y (BUFx8_ASAP7_75t_L)          (capture)
   60.41  388.44 ^ port_clock_2_delay_1_buffer/Y (BUFx4f_ASAP7_75t_L)
  437.52   port_clock_2_buffer/Y, 438.61 at m_axis_tdata[14]_reg/CLK
           -9.57   slack (VIOLATED)

Every later stage repairs that hold miss with buffers on tready's fan-out,
and each of them costs about 2.7 times its FF delay in setup at SS, which
the 3.5 ps cannot pay: after routing and the ECO stage's hold repair the
same path missed setup by 22 to 36 ps.

Cause
-----

The port register groups are brought to the target at SS alone
(``arrival_max_rise``). The reference register's clock runs through cells
for most of its delay (a gate and two levels of buffers behind it), and
arrives at FF after 0.58 of its SS time. The m_axis groups hang on a leaf
(clkbuf_leaf_5_clk, 103 ps at FF) and a first delay buffer (60 ps at FF)
whose delay is mostly the wire in front of them, which is as slow at FF as
at SS. Balanced at SS, such a group comes out about 120 ps late at FF. The
same mix may lie behind the symbol store's port group spread and behind the
check processors' clock pins, which were 39 to 59 ps off the top's facing
registers after routing where the tree stage put them within 18 ps; that
was not checked on their paths.

A feed with repeaters every 60 um was tried on a copy of the placement
(commit 72dec7d): no group of the top has a feed longer than that, so the
tree came out the same, and the change was reverted (commit 9efcf5b). The
wire that matters lies between the tree's upper levels and the leaf that
feeds a group, not between the group and its feed.

Next
----

- Balance each port group at both corners: measure the group and the
  reference at FF as well as at SS, and give a group the mix of wire and
  cells that the reference has (a feed from a driver whose own FF/SS ratio
  matches, or delay buffers instead of wire).
- Until then, tready's hold at FF is bought with buffers whose setup cost
  the path cannot pay; the miss stays listed.
