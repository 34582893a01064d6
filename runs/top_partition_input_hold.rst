Top: partition input hold and input port hold
=============================================

On the top of commit db2b36f sign-off missed hold by 3.3 ps at FF at
u_cp3's cmd_index[0..2] inputs (both modes), and the ECO stage with the
timed link removal (record Top: a second ECO pass) still left -2.5 ps
there. Flat timing on the same top missed hold at FF by 3.8 ps (func) and
1.8 ps (shift) at the input stage's registers behind rd_valid and rd_data.

Cause: partition inputs
-----------------------

On the route stage's wires no partition input of that top lay below 12 ps
of hold at FF (a timing session on route.odb and route.spef found none).
The ECO stage's clock edits then move each copy's clock: the balance step
(FLW-0098) added three links to u_cp3's chain, and the copy balance
(FLW-0106) took one off again. Their nets count as lumped loads until
routed, and the routed copies' clocks came 5 to 13 ps later at FF than the
estimates (FLW-0106 against FLW-0115). After the edits the stage read
cmd_index[0] at +5.2 ps, just above its 5 ps margin pass, and the routed
top read -2.3 to -2.5 ps; the same inputs have over 680 ps of setup.

Cause: input ports
------------------

An input's delay counts from the clock's mean register arrival
(at_mean_arrival in the SDC). The top alone takes the mean over its own
registers, and flat timing over the partitions' registers too, so the
reference lies 4.6 ps earlier at FF in flat timing (206.7 ps against
211.3 ps at u_input_stage.cut_flags[0]_reg). rd_valid into
u_input_stage.discarding_reg read +0.8 ps of hold in a timing session of
the top alone, +0.2 ps in sign-off and -3.8 ps flat.

Changes
-------

In the top's ECO hook (flow/gldpc_decoder/eco_repair.tcl), after the clock
edits and ahead of the stage's two hold passes:

- each partition input below 15 ps of hold at FF, with 100 ps of setup to
  spare at SS, gets a BUFx2 beside its pin (FLW-0119, commit 213a99d);
- each register whose worst hold path at FF starts at an input port and
  lies below 12 ps, with the same setup condition, gets a BUFx2 beside its
  data pin (FLW-0120).

Runs
----

Both ran the top's ECO stage on commit db2b36f's route stage (the trial of
record Top: clock gates placed before the tree, with the partitions of the
release build of that commit), at eight threads, then the finish and views
stages, flat timing, check_targets and sign-off. Run P1 has the partition
step alone (commit 213a99d)::

    [INFO FLW-0119] 6 partition inputs below 15.0 ps of hold at FF after the clock edits get a hold buffer:
      {u_cp3/cmd_valid 4.3 ps} {u_cp3/cmd_index[3] 4.3 ps} {u_cp3/cmd_index[2] 5.8 ps} {u_cp3/cmd_index[1] 5.1 ps}
      {u_cp3/cmd_index[0] 5.2 ps} {u_store/drn_ready 7.5 ps}
    [INFO FLW-0115] copies' port registers on the extracted routes, SS/FF: u_cp0 +5.6/+26.8 ps; u_cp1 +9.9/+3.3 ps;
      u_cp2 +8.7/+4.7 ps; u_cp3 +6.0/+18.2 ps; u_store +28.4/+14.3 ps

Run P2 added the input port step at 12 ps (FLW-0120: 9 registers). The
stage's figures on its extracted routes, and the checks on each result:

==============================  ==================  ==================  ==================
Figure                          Before (pass 1)     P1                  P2
==============================  ==================  ==================  ==================
hold buffers at partition pins  0                   6                   6
hold buffers at port registers  0                   0                   9
setup WNS at SS (stage)         +14.2 ps            +9.8 ps             +14.9 ps
hold WNS at FF (stage)          -2.5 ps             +4.1 ps             +2.7 ps
u_store copy, SS/FF (FLW-0115)  +27.3/+13.5 ps      +28.4/+14.3 ps      +27.2/+13.3 ps
check_targets                   not run             PASS                PASS
flat hold at FF, func           -3.8 ps (pass 2)    -3.8 ps             -3.9 ps
flat hold at FF, shift          -3.8 ps (pass 2)    -1.8 ps             -1.9 ps
sign-off slack                  FAIL (-3.3 ps)      passes but for the  not run
                                                    pending row
==============================  ==================  ==================  ==================

P1's sign-off (its own folder, four jobs) found hold +0.2 ps at FF in both
modes, at rd_valid into u_input_stage.discarding_reg, and setup +45.2 ps
at SS; its slack check failed only on the pending row of the cmd_index
miss ("nothing fails under the pending row gldpc_decoder:slack: remove the
row"). Its equivalence, size and gate-level simulation items stopped on
the trial folder, which holds no synthesis netlist.

In both runs flat timing still missed at rd_valid into discarding_reg
(-3.8 and -3.9 ps in func), which neither step buffered: P2's stage read
that path at 12 ps or more after the clock edits, and the routed top at
+0.8 ps. The reference of every input delay is the register nearest the
clock's mean arrival when the SDC is read, which in this stage is before
its clock edits (the balance step added a link to the reference's own
branch, port_clock_9). P2's flat run also missed by 1.55 ps at the store's
scan input from scan_in[8], which read +6.3 ps in the top's timing on P1
and had not been below 15 ps in the stage.

The thresholds are therefore set from these readings (commit after
213a99d): 20 ps at partition inputs (the copies' 13 ps and the 7.3 ps
between the top's timing and flat timing at the store's scan input) and 25
ps at registers behind input ports (the 11 ps of the stale reference, the
4.6 ps of flat timing and the stage's 5 ps margin). Reading the SDC again
after the clock edits, as its reference needs, would remove the 11 ps at
the cause; it was not tried, since the stage's nets that lost their wires
would take stale parasitics from the SPEF read again after it.
