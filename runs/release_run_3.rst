Release 1.0, third run: make signoff from a fresh clone
========================================================

We ran ``make signoff`` once more in a fresh clone of commit 07e93f4, from
06:29 to 10:45 UTC. Commit 64a9c32 (revision B's detailed route in a
session of its own) was pulled into the clone at 08:45, before revision B
started; it changes no input of a revision A stage. The top's make was
held by a stop signal for 11.5 minutes after its route stage ended
(09:01:44 to 09:13:14) while a trial was read, which changes no result.
Two trials ran beside the run for most of its first three hours (revision
B on the second run's databases at 10 threads, and the top's ECO stage of
record Top: the partition copies' port registers at 12 threads), so its
stage times are longer than a run of its own would give.

Neither revision is signed off by this run, and no release tag comes from
it.

Partitions
----------

Both partitions came out as in the second run (same final netlists):
check_proc SIGNOFF PASS with setup +7.6 ps at SS and hold +4.7 ps at FF,
and the symbol store with setup -36.7 ps at SS, hold -4.4 ps at SS on its
inputs and IR drop 1.11%, as listed in ``signoff/pending``.

The top's placement is not repeatable
-------------------------------------

The top's global placement gave a different database from the second
run's, although its inputs were the same (equal floorplan and grid
databases, equal partition views). Four runs of that stage at 12 threads
from one grid database gave four different databases. The initial
placement's conjugate-gradient residuals already differ at its first
iteration::

    < [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00259055 HPWL: 469786314
    > [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00230223 HPWL: 469789884

Two runs at one thread gave the same database, in under a minute each. The
partitions' placements were equal in all three clones that built them (at
4 and 11 threads). The top's closure follows its placement closely:

=====================================  ===================  ===================
Top, flow's own figures                Second run           Third run
=====================================  ===================  ===================
Placement, worst slack                 +26.9 ps             +14.8 ps
Tree stage, setup after repair         +9.1 ps              -23.9 ps
Route stage, setup, extracted          +6.4 ps              -171.7 ps
Route stage, cells                     11,536               12,786
ECO stage, setup at SS                 +6.0 ps              -16.0 ps
ECO stage, hold at FF                  +1.9 ps              +4.8 ps
Top's placed cells                     11,998               13,204
=====================================  ===================  ===================

In the third run the ECO stage's setup repair resized 884 cells and
brought its estimate to +0.001 ps, and the extracted timing after its full
route read -16.0 ps. The worst paths run from the core reset synchronizer
to the status unit's frame counters. The top's global placement now runs
at one thread (commit 37fc42d), so that a clean checkout repeats it. That
placement, built through sign-off with the flow of that commit, is in
section Deterministic placement below.

Deterministic placement
-----------------------

The top was built again from the grid stage with commit 37fc42d (global
placement at one thread, and the ECO stage's check of the copies' port
registers, record Top: the partition copies' port registers), on this
run's partition builds, at 12 threads for every other stage. The
placement is repeatable, and it does not close:

=====================================  ===================
Top, commit 37fc42d                    Figure
=====================================  ===================
Placement, worst slack                 +16.4 ps
Tree stage, setup after repair         -58.0 ps (rd_valid to the input
                                       stage's main clock gate)
Route stage, setup, extracted          -40.6 ps
ECO stage, setup / hold                -47.7 / -7.6 ps
Sign-off setup, func, SS               -40.8 ps (11 endpoints, rd_valid
                                       to the main clock gate's enable)
Sign-off hold, FF, both modes          -7.6 ps (2 endpoints, output
                                       stage scan inputs)
Sign-off port skew, SS                 49.1 ps against 45.45 ps
check_targets                          TARGETS PASS (123,723 cells)
Flat timing                            setup -25.5 ps, hold -7.6 ps
=====================================  ===================

The copies' offsets passed, as on the second run's placement. The input
stage's main clock gate takes its enable from rd_valid, whose 360 ps input
delay leaves the gate's enable path the tightest of the top in every
build; its tree arrival follows where the gate lands. The top therefore
closes on some placements and not on others, and a repeatable placement
that closes is the next step: the input stage's gates and port registers
placed by rule near the west edge, rather than left to the placer.

Sign-off and project checks
---------------------------

=====================================  ===================  ===================
Check                                  Second run           Third run
=====================================  ===================  ===================
check_proc                             SIGNOFF PASS         SIGNOFF PASS
symbol_store                           setup, hold, IR      setup, hold, IR
gldpc_decoder setup, func, SS          +3.8 ps              -16.0 ps (10
                                                            endpoints, TNS
                                                            -74.4 ps)
gldpc_decoder hold, FF                 +3.8 ps              +3.3 ps
gldpc_decoder port skew, FF            pass                 46.9 ps against
                                                            45.45 ps (10 of
                                                            283 registers)
Flat timing, func setup / hold         +3.9 / +2.1 ps       -16.0 / +1.4 ps
Flat timing, shift hold                +2.1 ps              +1.4 ps
check_targets                          +30.5 to +38.0 ps    u_cp0 +40.2 (SS)
                                                            and +48.2 (FF),
                                                            u_store +41.8 (SS)
Scan shift, four-state, floorplan      PASS                 PASS
check_proc_b                           SIGNOFF PASS         SIGNOFF PASS
gldpc_decoder_b                        no run               stopped in the ECO
=====================================  ===================  ===================

Placed cells of all levels came to 125,279 (+5.3% on 119,000).

Revision B
----------

check_proc_b routed clean in its own route session and passes sign-off
(98 cells added, 0 moved). The top's ECO stopped in its setup repair::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net _06315_

The repair may change cells of revision A that lie on the patch's nets,
and its buffer removal and pin swaps then join a pin to a held net of
revision A. The setup repair now runs without either (commit 37fc42d).
With that fix, the ECO on this run's databases added 301 cells, one over
the limit of 300, and routed clean in its incremental route, with setup
-13.6 ps at SS (revision A's -16.0 ps) and hold +5.1 ps at FF. Its sign-off
run (commit 64a9c32 with that fix, on this run's revision A top) passes
equivalence, the frozen table and every physical check, and fails slack
and clocks as revision A does (setup -13.6 ps, port skew 46.1 ps at FF),
levels through the store, and goals: 303 cells added and 334 added and
moved, against 300 each. On the second run's top the same ECO added 258
to 285 cells: the repair buffers grow with revision A's own misses.

The route session
-----------------

On the second run's databases, the top's revision B route stopped on a
pin without an access point (DRT-1231) in its second pass. The full route
that followed in the same session stayed at 307 markers from its fourth
pass to its twelfth::

    Number of violations = 5750, 1070, 857, 361, 307, 307, 307, ...

Three further routes of the 180 nets at those markers, each taken off the
tree's double-spacing rule, came back to the same 307. Every marker lay in
the bottom 20 um of the die (173 metal spacing, 87 shorts, 39 end-of-line
keep-outs, 144 of them on VDD or VSS), where the stopped pass had been
working, among cells that no ECO touched (the clock balance buffers of
clk_ctrl at x = 321 um, the output stage's gated clock buffers at
x = 145 um). The ECO stage's full route of revision A, in a session
without a stopped route, ends clean. So the route now runs in a session
of its own, and a stopped incremental route gives way to a full route in
a new session (``flow/eco_b_route.tcl``). On this run's databases the
incremental route did not stop.

Wall time
---------

========================================  ===========
Step                                      Time
========================================  ===========
check_proc, to views                      27 min
symbol_store, to views                    1 h 26 min
Top, to views (route 55 min, ECO 38 min)  1 h 57 min
Partition sign-off runs (beside the top)  57 min
Top's sign-off run                        31 min
Revision B (stopped)                      8 min
Revision B sign-off runs                  13 min
Project checks                            9 min
Whole run                                 4 h 16 min
========================================  ===========
