Release 1.0, fifth run: make signoff from a fresh clone
========================================================

``make signoff`` started at 20:50:44 UTC in a fresh clone of commit 213a99d,
with an empty HOME. At 23:01:41, while the top's route stage ran and before
its ECO stage started (23:24), the clone was fast-forwarded to commit
97d70a1. Between the two commits only records, ``doc/plan.rst``,
``signoff/pending`` and ``flow/gldpc_decoder/eco_repair.tcl`` changed; the
last is an input of the top's ECO stage alone, which read it when it
started, so every stage of the run ran from the files of commit 97d70a1,
as a clone of that commit would have. Trials of the top's ECO stage and of
revision B ran beside it until 23:00, so its partition and route times are
longer than a run of its own would give.

Stage times (``build/signoff.times`` and the stages' reports)::

    20:50:44  start; check_proc and symbol_store side by side
    21:14:55  check_proc built (route 770 s, ECO 286 s)
    22:19:28  symbol_store built (CTS 548 s, route 2,943 s, ECO 1,450 s);
              the top starts, check_proc's sign-off beside it
    22:51:24  check_proc signed off; the store's sign-off starts
    23:20:41  the store's sign-off ends
    00:28:31  the top built (route 3,134 s, ECO 3,915 s); its sign-off and
              revision B start
    01:07:36  revision B built (check_proc_b, then the top's ECO)
    01:08:21  the top's sign-off ends; revision B's sign-offs start
    01:23:40  check_proc_b signed off

Verdicts
--------

=================  ===================  ===================  ======================================
Level              Setup WNS at SS      Hold WNS at FF       Verdict
=================  ===================  ===================  ======================================
check_proc         +7.6 ps, TNS 0       +4.7 ps              SIGNOFF PASS
symbol_store       -7.1 ps, TNS         +1.2 ps (-2.7 ps at  SIGNOFF OPEN: slack, ir
                   -0.262 ns            SS on 62 inputs)
gldpc_decoder      +34.8 ps, TNS 0      +2.9 ps              SIGNOFF FAIL: grid, routing, lvs, ir;
                                                             open: levels
check_proc_b       +6.0 ps (ECO)        +4.8 ps (ECO)        SIGNOFF PASS
gldpc_decoder_b    +34.8 ps (ECO)       +2.3 ps (ECO)        SIGNOFF FAIL: grid, routing, lvs, ir;
                                                             open: levels
=================  ===================  ===================  ======================================

Both modes give the same figures at every level. The ECO rows are the
ECO scripts' own figures on their extracted routes; sign-off's slack check
passes at both revision B levels. The store's output setup is -6.9 ps at
lane_data[248] (8 of 603 endpoints) and its static drop 1.13% on VDD and
1.11% on VSS, at g_bank[2]'s clock delay links, as before.

The top's grid, routing, LVS and IR drop
----------------------------------------

Sign-off's lines::

    fail connected/VDD: 2 pins and shapes are cut off: u_store_clock_delay_7_buffer/VDD, M1 (207.954um, 17.271um) - (208.386um, 17.289um)
    fail shorts: 2 shorts: VDD to VSS, VDD to VSS
    fail shorts: 1 shorts: VDD to VSS on M1 at 208.008 17.280 um
    error drop/VDD: VDD is not in one piece; see the check grid

All four are one cell. The ECO stage's copy balance took
u_store_clock_delay_7_buffer off the store's clock chain, timed the copy
again and put the link back (FLW-0106: links -29.5 ps in all). The link
put back is a new instance with the old name and location in the default
orientation; the stage counts it as an unchanged cell, so the legalizer
left it as it stood, unflipped on a flipped row, with its VDD pin on the
row's VSS rail. Revision B's top is an ECO on this database and has the
same four failures. Commit 80de5d6 gives a link that is put back the
orientation that it had.

ECO stage figures
-----------------

The top's ECO stage on its extracted routes: setup +23.7 ps at SS and hold
+3.1 ps at FF, with 10 partition inputs (FLW-0119, below 20 ps) and 119
registers behind input ports (FLW-0120, below 25 ps, rd_valid into
u_input_stage.discarding_reg among them at 22.5 ps) buffered for hold::

    [INFO FLW-0115] copies' port registers on the extracted routes, SS/FF: u_cp0 +12.9/+31.1 ps; u_cp1 +24.3/+9.5 ps;
      u_cp2 +10.6/+6.8 ps; u_cp3 +14.3/+23.5 ps; u_store +21.3/+13.7 ps
    [WARNING FLW-0114] after ECO pass 1 of 1: u_cp0's port registers +12.9/+31.1 ps from the facing registers

Revision B's ECOs: check_proc_b added 101 cells (12 repair buffers, 6
inputs from revision A's repeaters) and moved none; the top added 266
cells and moved none, setup +34.8 ps and hold +2.3 ps on its extracted
routes. Equivalence with the resynthesized patched RTL passes at both.

Project checks and hand-off
---------------------------

The run ended at 02:06:11 (5 h 15 min in all, with trials beside it until
23:00 and from 00:58)::

    FOURSTATE PASS: 11 control outputs known in 2090 core cycles, with 32 read-data beats and 2 control responses
    SCAN SHIFT PASS: check_proc 2 chains, 2096 flops, longest 1050; symbol_store 2 chains, 4532 flops, longest 2266; gldpc_decoder 12 chains, 16012 flops, longest 3034
    FLAT TIMING FAIL: func setup at SS misses by 3.3 ps; func hold at FF misses by 1.4 ps; shift hold at FF misses by 1.4 ps
    TARGETS FAIL: u_cp0 port registers at FF are +31.3 ps from the top's (cells 123345 (+3.7% from 119000), SLVT 0.0% at every level)
    FLOORPLAN PASS: check_proc / symbol_store / gldpc_decoder
    revision B: SCAN SHIFT PASS (gldpc_decoder 12 chains, 16052 flops, longest 3074); FLAT TIMING FAIL, the same paths

Flat timing misses only inside the store: setup at
u_store/bank_read_word[18]_reg (-3.3 ps) and [60] (-1.7 ps), and hold at
the scan input of u_store/u_arbiter.fix_data_pin[100]_reg (-1.4 ps),
paths that the store's own run times a few ps better (that run already
misses setup at its inputs). No path through the top misses: the input
port and partition input hold misses of the earlier tops are gone.

``make handoff REVISION=A`` (00:31 to 00:50) and ``make handoff
REVISION=B`` (01:13 to 01:30) ran in the same clone, four threads each,
and wrote GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner
and the func and shift SDCs of every level into build/handoff/A and
build/handoff/B. The same target ran on a trial revision B earlier in the
session and gave the same files.

After the run
-------------

- Commit 80de5d6 restores a put-back link's orientation. A trial of the
  top's ECO stage with it, on a copy of this run's route stage at eight
  threads, came out with the same ECO figures (setup +23.7 ps, hold +3.1
  ps, the same copy offsets), as the stage repeats at a fixed thread count
  and the two counts gave the same result here. The finish and views
  stages and sign-off of the top (four jobs, in the trial's own folder,
  02:07 to 02:51) then passed grid, routing, LVS (7 of 7 each) and IR drop
  (0.66% on VDD, 0.63% on VSS against the top's 1.5% share), with setup
  +34.8 ps and hold +2.9 ps in both modes, DRC, equivalence, mutants and
  every other check; levels was open (the trial folder holds no
  partition run) and record failed on figures that the folder cannot give
  (power 4.2 mW without the partitions' runs, and the older recorded
  setup figure). Flat timing and check_targets gave the same figures as
  the run.
- Revision B's top now names check_proc_b's run as its check processor's
  report (commit 67a8b09): the run's levels check found no run of
  check_proc on revision B's GDS, and a levels-only run on this run's
  databases is open on the store alone.
