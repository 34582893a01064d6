Top: the partition copies' port registers against the facing registers
======================================================================

check_targets holds the mean clock arrival at each partition copy's port
registers within 30 ps of the mean arrival at the top's registers that
face the partitions, at SS and at FF. In the second release run
(record Release 1.0, second run) every copy came out 30.5 to 38.0 ps
late at one corner or both. The ECO stage balances each copy's clock pin
to the top's mean register arrival less the partition's insertion delay,
and two offsets add up there:

- a partition's port registers sit above its insertion delay, by 22.4 ps
  at check_proc (162.1 against 139.6 ps at SS) and 32.2 ps at the store
  (278.6 against 246.4 ps)
- the facing registers sit about 11 ps below the top's mean (443.7
  against about 455 ps at SS)

Change
------

A step of the top's ECO hook (``flow/gldpc_decoder/eco_repair.tcl``, PARTITION
PORT REGISTERS) judges each copy's chain again after repair_design. It
finds the facing registers by the same netlist walk as check_targets,
takes the partition's port register latency at SS and FF from its own
final report, and takes off the chain's links nearest the clock pin (or
adds balance links) while that lowers the larger of the two offsets by
more than the tree's tolerance of 5 ps. The flow's later hold and setup
passes then see the new clock arrivals.

The run redid the ECO, finish and views stages on a copy of the second
release run's top, whose route stage came from commit dc9047e, with the
partitions of that run, at 12 threads. The ECO stage's own estimate::

    [INFO FLW-0106] copies' port registers against the facing registers (2356, 442.2 ps at SS,
    226.5 ps at FF): u_cp0 +21.4/+29.0 ps, links -32.6, then about -11.1/+13.0 ps; u_cp1
    +25.7/+22.5 ps, links -29.6, then about -3.9/+8.0 ps; u_cp2 +18.8/+26.5 ps, links -34.1,
    then about -15.3/+10.5 ps; u_cp3 +19.5/+8.7 ps, links -29.5, then about -10.1/-5.8 ps;
    u_store +34.9/+10.1 ps, links -43.3, then about -8.4/-10.0 ps

The estimate reads the chains after the balance step's edits, whose nets
count as lumped loads, so it lies about 12 ps below the routed figure at
u_cp0.

Result
------

=====================================  ===================  ===================
Figure                                 Second release run   With the step
=====================================  ===================  ===================
check_targets, copy offsets at SS      +22.9 to +38.0 ps    +5.1 to +20.7 ps
check_targets, copy offsets at FF      +16.9 to +36.6 ps    +7.6 to +25.0 ps
check_targets verdict                  FAIL                 TARGETS PASS
Sign-off setup, func, SS               +3.8 ps              +2.5 ps
Sign-off hold, func, FF                +3.8 ps              +2.4 ps
Flat timing, func setup / hold         +3.9 / +2.1 ps       +2.5 / +0.1 ps
Flat timing, shift hold                +2.1 ps              +2.1 ps
Top's placed cells                     11,998               11,983
=====================================  ===================  ===================

Sign-off ran on the copy with every check but its record of figures
passing (the copy had no sign-off runs of the partitions, so its power
figure counted the top alone, 4.1 mW against 230.6 mW recorded). The ECO
stage's own report read -3.0 ps of hold at FF on scan_in[3] into u_cp1,
which sign-off, with its own parasitics, read as met. The flat run's
functional hold fell to +0.1 ps across a partition boundary, because the
store's clock moved about 5 ps more than the check processors' at FF. That
margin is thin, and the step may cost it on another placement.

The step went into the flow at commit 7abcbf6. The third release build's
ECO stage had started before it (record Release 1.0, third run), so no
build of the committed flow has been read with it yet.
