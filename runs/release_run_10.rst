Release 1.0, tenth run: scan hops behind edited clocks, partition feeds and the store's group windows
======================================================================================================

The ninth run (``runs/release_run_9.rst``) left five results below the
requirements: the top's hold at FF on six scan hops into the output stage
(-7.6 ps, revision B -5.6 ps), flat timing's hold on the same hops, the
store's input setup at SS (-7.8 ps) and u_cp0's port register offset in
check_targets (+34.9 ps at FF against 30 ps). This record gives the cause
found for each, the mends and the trials that measured them on the ninth
run's databases, and the tenth ``make signoff``, which rebuilt every level
with the mends from a fresh clone of commit 659e6d1 with an empty HOME.

Causes
------

**The top's scan hops.** The ECO stage balances the port register groups'
clock chains on the route stage's extracted arrivals before its own hold
steps, and port_clock_7 (the m_axis_tdata registers) lost a link there.
A replay of the ninth run's ECO stage on its route database, with the
hops' slack printed after each step, gave:

======================================  ===============  ======================  ==========
Point in the stage                      Worst hop at FF  Launch clock (FF, min)  Hold WNS
======================================  ===============  ======================  ==========
route stage, extracted                  +17.9 ps         248.0 ps                -15.1 ps
after the clock balance (link removed)  +8.4 ps          238.6 ps                -22.4 ps
after the scan hold step (8 ps)         +8.4 ps (kept)   238.6 ps                -3.3 ps
after the hold passes                   +8.4 ps          238.6 ps                +5.1 ps
sign-off, on the stage's routes         -7.6 ps          224.7 ps                -7.6 ps
======================================  ===============  ======================  ==========

The edited chain's nets count as lumped loads until the stage's full
detailed route, and the launch came 13.9 ps earlier at FF once routed than
that estimate; the capture clock (behind the g_cycle[8] fill gate) stayed
within 2 ps. The scan hold step's 8 ps threshold did not cover it.

**u_cp0's offset.** Each copy's clock buffer takes its feed from the
nearest driver early enough, and on the ninth run's route database the
feeds ran 234 um (u_cp2), 233 um (u_cp3), 103 um (u_cp0), 50 um
(u_store) and 10 um (u_cp1), unbuffered. The copies' final offsets were
later at FF than at SS by +28, +26, +20, +4 and -4 ps, in the order of
their feeds' lengths: a wire's delay does not shrink at FF as the tree's
buffers do. u_cp0 read +37.8 ps late at SS on the route stage's wires
against the tree's estimate, the ECO stage took out every link of its
chain (-31.1 and -25.4 ps), and it stayed +14.9/+35.0 ps (SS/FF) from the
facing registers. The routed copies also came 7 to 19 ps later than the
ECO stage's estimates after their links changed (FLW-0106 against
FLW-0115), as in an earlier run (5 to 13 ps).

**The store's input setup.** The group of fix_data[85] (port_clock_50,
one BUFx4f) captured 37.4 ps before the reference register at SS, 7.8 ps
too early; the ECO stage had balanced it to 2.7 ps of its target before
its full detailed route. A later clock buffer (LVT to RVT) gives +14.1 ps
of setup but takes the group's hold at SS from +15.9 to -3.3 ps, with the
short inputs' buffers one threshold voltage slower too.

Mends (commits cb0bb35, 659e6d1)
--------------------------------

- ``flow/gldpc_decoder/eco_repair.tcl``, SCAN INPUT HOLD: a scan hop whose
  launching or capturing register hangs on a clock net that the stage
  has edited is held to 20 ps of hold at FF (others to 8 ps), with as many
  BUFx2 as that takes at about 10 ps each. Replay on the ninth run's route
  database: 21 registers behind edited nets; the six hops take two buffers
  each and read +22.2 to +31.3 ps before the route.
- Same file: a copy whose chain the stage edited counts 10 ps more at
  both corners when its links are judged (PARTITION PORT REGISTERS).
- ``flow/cts.tcl``, PARTITION FEEDS (``cts_partition_feed_span_um 60`` at
  the top): a partition fed over more than 60 um gets a feed buffer of its
  own and repeaters every 60 um or less, along the shortest path through
  the channels between the blocks. Tree stage on the ninth run's
  placement: all four copies take the macro branch, u_cp0 through the
  channel east of the store and the one under u_cp0 and u_cp1 (246 um,
  five segments), and the estimated offsets lie within +2.8/+17.3 to
  +10.9/+20.2 ps (SS/FF), against -15.6/+31.2 ps with the old feeds. The
  first form of the path (x, then y) put u_cp0's last segment 98 um over
  the store; on its routed trial u_cp0 read +43.3 ps late at SS.
- ``flow/symbol_store/eco_repair.tcl`` (new), PORT REGISTER GROUP
  WINDOWS: each group that misses setup at SS tries its first k clock
  buffers one threshold voltage higher, its setup-missing registers one
  lower (shorter setup time, longer hold time) and the input lines of its
  short inputs one higher, and keeps the best trial where the level's
  worst setup does not fall and its worst hold stays at or above 1 ps (or
  its value before), with each corner's sign-off reference. On the ninth
  run's final store database: setup at SS from -7.8 to -5.9 ps, hold from
  +4.0 to +4.2 ps at SS and from +3.4 to +2.2 ps at FF; five of six
  groups changed (port_clock_50's registers to SLVT: -7.8 to -3.2 ps).

Trials of the top's mends on the ninth run's databases
------------------------------------------------------

Each trial ran the flow's own stage scripts in a scratch folder on the
ninth run's databases, the partitions' views of that run standing in.

- Commit cb0bb35's tree stage, route and ECO stage from the ninth run's
  placement (feeds on an x-then-y line): the ECO stage read setup
  +26.4 ps at SS and hold +3.5 ps at FF on its extracted routes, the scan
  hops held, and u_cp0 stood +4.2/+37.0 ps (SS/FF) until the stage's
  level swaps put four of its feed cells in SLVT (-25.0/+28.2 ps); the
  other copies lay within -11.9/+3.9 to +7.1/+15.7 ps.
- Commit 659e6d1's tree stage, route and ECO stage from the same
  placement (feeds through the channels): setup +30.3 ps at SS, hold
  +4.0 ps at FF and +14.5 ps at SS, the copies within -17.9/+0.9 to
  -6.4/+9.3 ps, no miss reported by the stage.
- The store's group window step on the ninth run's final store database,
  in three forms: the clock buffers and short inputs alone (no trial kept:
  port_clock_50 from -7.8/+15.9/+16.2 to +6.3/-3.3/+6.4 ps, setup/hold
  SS/hold FF), with the registers' trial and the stage's 4 ps hold margin
  as floor (one group kept), and as committed (five groups kept, -7.8 to
  -5.9 ps).

The run
-------

A first ``make signoff`` started at 04:01 in a fresh clone of commit
cb0bb35; it was stopped at 04:45, with only the partitions under way,
once the first trial above showed u_cp0's segment over the store, and
the clone was removed. The run of this record started at 04:45 in a
fresh clone of commit 659e6d1 with an empty HOME. At 07:10, before the
top's sign-off, the clone was fast-forwarded to commit c48a019, which
takes the top's slack row out of ``signoff/pending`` (the top's ECO stage
read setup +23.9 ps at SS and hold +3.2 ps at FF on its extracted
routes); no stage reads that file.

Stage times (``build/signoff.times``)::

    04:45:24  start; check_proc and symbol_store side by side
    05:03:14  check_proc built (route 563 s, ECO 265 s)
    05:55:55  symbol_store built (route 1,882 s, ECO 1,779 s); the top starts
    06:16:08  check_proc signed off: SIGNOFF PASS
    06:37:34  symbol_store signed off: SIGNOFF OPEN (slack)
    07:10     clone at c48a019
    07:11:58  the top built (tree 245 s, route 1,912 s, ECO 2,187 s)
    07:43:15  revision B built
    07:44:31  the top signed off: SIGNOFF OPEN (levels)
    07:50:34  check_proc_b signed off: SIGNOFF PASS
    08:06:57  gldpc_decoder_b signed off: SIGNOFF OPEN (slack, levels)
    08:24:37  the project's checks end

The run took 3 h 39 min. The hand-off views of both revisions were then
built from it in the clone (``make handoff``, ``make handoff
REVISION=B``).

Verdicts
--------

Slack in ps at SS / TT / FF; both modes give the same figures except the
tops' setup in shift mode (+5,567.1 and +5,568.7 at SS).

===============  ========================  ========================  ===================================
Level            Setup SS / TT / FF        Hold SS / TT / FF         Verdict
===============  ========================  ========================  ===================================
check_proc       +5.5 / +27.0 / +37.2      +5.9 / +11.0 / +2.0       SIGNOFF PASS
symbol_store     -5.9 / +20.9 / +27.5      +4.2 / +8.0 / +2.2        SIGNOFF OPEN: slack
                 (outputs +4.8 at SS)      (outputs +12.0 at FF)
gldpc_decoder    +23.9 / +139.4 / +186.8   +4.4 / +3.6 / +3.2        SIGNOFF OPEN: levels
check_proc_b     +5.1 / +26.7 / +37.2      +6.0 / +11.0 / +2.1       SIGNOFF PASS
gldpc_decoder_b  +23.2 / +138.7 / +186.3   +6.3 / +5.2 / -0.04       SIGNOFF OPEN: slack, levels
===============  ========================  ========================  ===================================

Slew, worst at SS against 320 ps: check_proc 207.9, symbol_store 225.9,
gldpc_decoder 218.5, check_proc_b 211.8, gldpc_decoder_b 235.8 ps. IR
drop: check_proc 0.36% on VDD and 0.34% on VSS, symbol_store 0.43% and
0.53%, the top 0.76% and 0.73% (revision B the same to 0.01%). Power at TT
on the workload: 23.2, 133.4 and 230.4 mW (revision B 230.4 mW). Revision
B's ECO takes 296 of its 300 cells. Against the ninth run:

======================================  =====================  =====================
Figure                                  Ninth run              Tenth run
======================================  =====================  =====================
check_proc setup SS / hold FF           +5.5 / +2.0 ps         +5.5 / +2.0 ps
symbol_store setup at SS                -7.8 ps, 52 ends       -5.9 ps, 22 ends
symbol_store hold SS / FF               +4.0 / +3.4 ps         +4.2 / +2.2 ps
gldpc_decoder setup SS / hold FF        +18.7 / -7.6 ps        +23.9 / +3.2 ps
gldpc_decoder slew at SS                209.4 ps               218.5 ps
gldpc_decoder_b hold at FF              -5.6 ps                -0.04 ps
flat timing hold at FF (revision B)     -7.6 (-5.6) ps         +0.1 (-0.04) ps
flat timing hold across boundaries      +8.9 ps                +0.1 (B +0.4) ps
flat timing setup at SS                 +5.0 ps                +5.2 ps
check_targets, worst copy at FF         +34.9 ps (u_cp0)       +15.4 ps (u_cp3)
cells, all levels                       122,913                122,272
======================================  =====================  =====================

check_targets, each copy's port registers against the top's facing
registers, SS / FF: u_cp0 -10.2 / +7.6, u_cp1 +4.4 / +5.5, u_cp2
-12.0 / +6.1, u_cp3 +12.1 / +15.4, u_store +6.0 / +11.9 ps (limit 30).

The project's checks: check_uncertainty (24 commands in 6 files),
four-state, scan shift of both revisions (16,012 and 16,052 flops at the
top), the floorplan checks and check_targets pass (SLVT 0.0%, 1.3% and
0.0%). Flat timing passes for revision A and fails for revision B (below).
Register files (estimates on their typical view), functional mode:
check_proc setup +531.6 ps from them and +420.4 ps into them at SS, hold
+178.6 and +2.0 ps at FF; the store +540.7 and +5.0 ps, +149.4 and
+4.3 ps; flat, +531.6 and +5.2 ps, +147.0 and +2.1 ps.

Misses and their causes
-----------------------

**The store's input setup, -5.9 ps.** fix_bank[31] into
u_arbiter.fix_bank_pin[31]_reg, 22 endpoints. The group window step
(FLW-0128) changed five of the six groups that missed setup at SS
(port_clock_50 from -7.8 to -3.2 ps with its registers in SLVT,
port_clock_28 from -6.2 to +5.4 ps) and found no trial for port_clock_57,
whose registers hold by 5.3 ps at FF: in SLVT they would take the scan
hops that they launch below the 1 ps floor, and its clock buffer in RVT
overshoots hold. Row symbol_store:slack gives the attempts.

**Revision B's hold at FF, -0.04 ps.** read_data[5]_reg through revision
A's scan hold buffer (scan_hold_529, BUFx2 RVT) into
u_status_unit.u_fails.upper_increment[22]_reg/SI. After revision B's ECO
the capturing register's leaf of the frozen tree (clkbuf_leaf_13_clk_regs)
drives 41 clock pins, against 20 in revision A, and arrives 51.8 ps after
the launching register's at FF. The ECO's routed
pass moved no cell (FLW-0122): the buffer has no slower threshold voltage
and the pass keeps the registers. Flat timing reads the same hop. Row
gldpc_decoder_b:slack gives the attempts and the next step.

What was not checked
--------------------

The trials above ran the flow's stage scripts outside ``make``, on the
ninth run's databases; only the run of this record gives figures for the
README. The top's flat and own checks ran on revision A's and revision B's
final netlists as ``make signoff`` runs them; nothing was run by hand in
the clone. No ECO or closure work followed the run.
