Release 1.0, second run: make signoff from a fresh clone
=========================================================

The run
-------

Commit 4ee75c6 was cloned into an empty folder on a 15-core machine with
47 GB, and ``make signoff`` started there at 2026-12-23T22:58:26Z. Nothing
of an earlier build was reused. The commit shortened the run (see Run time
below) and took the partitions' threads to 4 (check_proc) and 11
(symbol_store), from 6 and 8.

The run was stopped twice in the top's ECO stage and started again in the
same clone, each time after a fix to the top's own ECO step
(``flow/gldpc_decoder/eco_repair.tcl``, which only the top's ECO stage
reads):

=====================  ========  =============================================
Stopped                Commit    Reason
=====================  ========  =============================================
2026-12-24T01:10Z      4ee75c6   The long-net step placed the store's ld_
                                 buffers at the store's origin, up to 150 um
                                 from its pins, beside their drivers
2026-12-24T01:19Z      16fff44   The store's clock pin read 133.5 ps of slew
                                 at SS on the route stage's wires: the balance
                                 step's last link stood 56 um from the pin
=====================  ========  =============================================

The third start, at 2026-12-24T01:23:42Z on commit 776d036, found every
partition stage and the top's stages up to route up to date by their
content stamps, ran the top's ECO stage and everything after it, and ended
at 03:32:58Z. The partitions' sign-off runs ran again there, with the same
verdicts. Revision B was made by the ECO script of commit 776d036 for
check_proc and, from the second revision B commit on (18a0615), by the
script pulled into the clone while the top was in sign-off; its top was
then remade by ``make gldpc_decoder_b`` on commit 7c2cbc5 (section
Revision B). The stage inputs of revision A are the same from commit
776d036 to 7c2cbc5, so a fresh clone of 7c2cbc5 rebuilds this revision A.

Run time
--------

Seconds, from each stage's own timer; the partitions ran side by side, the
top at twelve threads.

==============  =====  =====  ===  ======  =====  ====  =====  =====  ======  =====
Level           synth  floor  pdn  gplace  place  cts   route  eco    finish  views
==============  =====  =====  ===  ======  =====  ====  =====  =====  ======  =====
check_proc      23     8      16   43      22     70    607    264    36      50
symbol_store    12     8      23   52      28     344   2425   1209   58      73
gldpc_decoder   8      7      70   46      22     259   2829   2613   39      43
==============  =====  =====  ===  ======  =====  ====  =====  =====  ======  =====

The route stages of the store and the top now stop their detailed route
after its first passes (the store's 1,735 and the top's 451 markers are
left to the ECO stage, which routes every net again from its guides). The
top's route stage took 47 minutes, against 77 in the first run, and its
ECO stage 44 minutes, to 0 markers in seven passes (5,165, 635, 530, 17,
1, 1, 0). The partitions took 1 h 11 min side by side, against 1 h 48.

==================================  ==========================
Step (third start)                  Wall time
==================================  ==========================
partitions (first start)            1 h 11 min
top, synthesis to route             55 min (first start)
top, ECO, finish and views          45 min
top sign-off beside revision B      35 min and 34 min
revision B sign-offs                11 min (check_proc_b), 33 min (top)
project checks                      15 min
==================================  ==========================

Without the stops the whole target takes about 4 h 15 min on this machine,
which fits a session.

The top's ECO stage a third time
--------------------------------

The sign-off of the third start (below) left the top 2.7 ps short of hold
at two scan inputs. Commit dc9047e gave the top's ECO step a hold buffer
at every scan input below 8 ps of hold at FF on the route stage's wires
(the two failing inputs read +5.2 and +6.0 ps there), and ``make
gldpc_decoder.views`` in the same clone ran the top's ECO, finish and views
stages again from 03:38:59Z to 04:26:53Z; nothing upstream ran again::

    [INFO FLW-0105] 381 scan inputs below 8.0 ps of hold at FF get a hold buffer

The stage's own hold passes then found 4 and 13 endpoints (7 and 12
buffers, against 14 and 109 before), and its full detailed route took
2,785 s to 0 markers in seven passes (5,263, 761, 502, 22, 1, 1, 0). The
stage's figures on its extracted routes: setup +6.0 ps at SS, hold +1.9 ps
at FF, 11,998 cells. Sign-off on it passed every check but drc, which had
not ended when this was written, and slack, which failed only on the
pending row of the hold miss, now gone; ``signoff run --only slack`` with
the row gone (its own --out) gave::

    PASS  slack        36 of 36 items passed, 90 s

with setup +3.8 ps at SS and hold +3.8 ps at FF in both modes. The
figures of the first verdict table below are those of the third start;
the top's row of the second table replaces its own.

Revision A verdicts
-------------------

==============  =============  ============  ===========  ===========  ======  ===========
Level           Verdict        Setup SS      Hold FF      IR drop      DRC     Cells
==============  =============  ============  ===========  ===========  ======  ===========
check_proc      SIGNOFF PASS   +7.6 ps       +4.7 ps      0.34%        pass    22,651
symbol_store    SIGNOFF OPEN   -36.7 ps      -4.4 ps      1.11%        pass    21,471
gldpc_decoder   SIGNOFF FAIL   +3.9 ps       -2.7 ps      0.53%        pass    11,721
==============  =============  ============  ===========  ===========  ======  ===========

After the top's third ECO stage (commit dc9047e):

==============  =============  ============  ===========  ===========  ======  ===========
Level           Verdict        Setup SS      Hold FF      IR drop      DRC     Cells
==============  =============  ============  ===========  ===========  ======  ===========
gldpc_decoder   see below      +3.8 ps       +3.8 ps      0.53%        pass    11,998
==============  =============  ============  ===========  ===========  ======  ===========

Its whole sign-off run ended ``SIGNOFF FAIL gldpc_decoder (not signed off):
27 passed; failed: slack; open: levels``, where slack failed only on the
stale pending row (``nothing fails under the pending row
gldpc_decoder:slack: remove the row``) and levels is open on the store;
with the row gone, slack passes (above). Clock slew reads 46.6 ps at TT,
port register skew 11.7 ps, IR drop 0.53%, power 230.6 mW.

Slack is sign-off's, in both modes. LVS passes at every level.

- symbol_store: setup -36.7 ps at SS on 139 of 10,954 endpoints (TNS
  -0.763 ns, worst fix_data[69] to u_arbiter.fix_data_pin[69]_reg), output
  setup -2.4 ps at lane_data[248], and hold -4.4 ps at SS on 76 input
  endpoints (fix_word[33] to u_arbiter.fix_word_pin[33]_reg, TNS -0.178
  ns), in both modes; drop 1.05% on VDD and 1.11% on VSS, at the bank
  clock delay links of g_bank[2]. The flow's ECO stage ended at -38.2 ps
  of setup and +1.7 ps of hold at FF, with 0 markers.
- gldpc_decoder: setup +3.9 ps at SS; hold -2.7 ps at FF at two scan
  inputs (m_axis_tdata[39]_reg/QN to
  u_output_stage.g_buffer[0].g_byte[42].stored[0]_reg/SI, TNS -4.9 ps),
  in both modes. Clock slew (46.5 ps at TT, limit 60), signal slew, port
  register skew (11.8 ps), routing, LVS, DRC, IR drop, equivalence,
  crossings and mutants pass. The ECO stage's own figure was the same
  -2.7 ps: its two hold passes ended without a miss left (10 endpoints
  and 14 buffers at zero margin, 110 endpoints and 109 buffers at 5 ps),
  so the full detailed route that follows took these two scan paths down
  by 7.7 ps or more. No step repairs hold after that route.

The top's ECO stage, from its log::

    [INFO FLW-0098] clock chains on extracted arrivals at SS: u_cp0 +32.0 ps, links -31.7, then about +0.4 ps; ... u_store -30.0 ps, links 2, then about +4.0 ps; ... port_clock_10 -141.1 ps, links 8, then about -5.1 ps
    [INFO FLW-0099] 28 long nets buffered at their middle: {_05444_ 471.6 ps 198 um} {ld_data\[14\] 251.7 ps 140 um} ...
    [INFO FLW-0102] 0 clock drivers one size larger for slew from 62 ps:
    [INFO FLW-0103] 4 new links beside their partition's clock pin: {u_cp1_eco_delay_2_buffer 42.1 um} {u_cp2_eco_delay_3_buffer 38.1 um} {u_cp3_eco_delay_6_buffer 41.6 um} {u_store_eco_delay_8_buffer 56.8 um}

The clock slew and signal slew items of run E3 are gone: the worst clock
pin reads 46.5 ps at TT, and no pin is over the signal slew limit. The
tree stage's tenth port register group (the reset pin's) came out 141 ps
early at placement, and the ECO stage's balance took it to within 5.1 ps.

Project checks on revision A
----------------------------

::

    FOURSTATE PASS: 11 control outputs known in 2090 core cycles, with 32 read-data beats and 2 control responses
    SCAN SHIFT PASS: check_proc 2 chains, 2096 flops, longest 1050; symbol_store 2 chains, 4532 flops, longest 2266; gldpc_decoder 12 chains, 16012 flops, longest 3034
    FLAT TIMING FAIL: func hold at FF misses by 2.7 ps (WNS ps: func setup 3.9, func hold -2.7, shift setup 5512.4, shift hold 2.1; check_proc finish, symbol_store finish, gldpc_decoder finish)
    TARGETS FAIL: u_cp0 port registers at SS are +33.4 ps from the top's; u_cp0 port registers at FF are +36.2 ps from the top's; u_cp1 port registers at SS are +38.7 ps from the top's; u_cp2 port registers at FF are +30.6 ps from the top's; u_cp3 port registers at SS are +33.3 ps from the top's; u_store port registers at SS are +32.2 ps from the top's (cells 123796 (+4.0% from 119000), check_proc SLVT 0.0%, symbol_store SLVT 0.0%, gldpc_decoder SLVT 0.0%)
    FLOORPLAN PASS: check_proc, symbol_store, gldpc_decoder

After the top's third ECO stage::

    FLAT TIMING PASS: WNS ps func setup 3.9, func hold 2.1, shift setup 5521.7, shift hold 2.1 (check_proc finish, symbol_store finish, gldpc_decoder finish)
    TARGETS FAIL: u_cp0 port registers at SS are +33.7 ps from the top's; u_cp0 port registers at FF are +36.6 ps from the top's; u_cp1 port registers at SS are +38.0 ps from the top's; u_cp2 port registers at FF are +30.5 ps from the top's; u_cp3 port registers at SS are +33.4 ps from the top's; u_store port registers at SS are +32.7 ps from the top's (cells 124073 (+4.3% from 119000), check_proc SLVT 0.0%, symbol_store SLVT 0.0%, gldpc_decoder SLVT 0.0%)

    SCAN SHIFT PASS: check_proc 2 chains, 2096 flops, longest 1050; symbol_store 2 chains, 4532 flops, longest 2266; gldpc_decoder 12 chains, 16012 flops, longest 3034
    FOURSTATE PASS: 11 control outputs known in 2090 core cycles, with 32 read-data beats and 2 control responses

The scan hold buffers lie on the chains, which still shift.
``make handoff REVISION=A`` then wrote every level's GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF at each corner and the two stand-alone SDCs
into ``build/handoff/A`` in 409 s (no SDC there sources another file).

Before it, flat timing's hold miss was the top's own (the same two scan inputs). In
check_targets every partition copy now lies 30.6 to 38.7 ps after the top's
facing registers, where run E3 had only u_store over: the ECO stage
balances each copy's clock pin to the mean register arrival less the
copy's insertion delay, and the partitions' port registers sit above
their own mean (the store's port groups at 9 ps after it by design).

Revision B
----------

check_proc_b, made by the ECO script of commit 776d036 in this run: 89
patch cells and 9 slew buffers added, 86 cells removed, none moved, 196
nets routed again incrementally with 0 markers; SIGNOFF PASS (equivalence
with the resynthesized patched RTL, frozen table, goals, slack, clocks,
electrical, routing, DRC, LVS, IR drop).

gldpc_decoder_b, first make in this run (script of commit 18a0615, no
timing repair of the patch): 258 cells added (221 of the patch, 37 slew
buffers), 30 removed, 404 nets routed again incrementally, which converged
to 0 markers with no pin without an access point. Its ECO report read
setup -46.4 ps at SS and hold -18.3 ps at FF; sign-off failed::

    FAIL  frozen       fail clock_tree: 4 changes: _10408_ (removed), _10409_ (removed), _10694_ (added), _10695_ (added)
    FAIL  equiv        fail registers: 2 of 3140 registers' next states differ from the synthesised netlist: sched_drain_reg, u_status_unit.frame_corrected[7]_reg
    FAIL  electrical   fail port_buffers: 3 ports meet logic with no buffer or pad between: s_axil_arvalid, s_axil_awvalid, s_axil_wvalid
    FAIL  slack        fail setup/func/SS: -0.046442 ns (at least 0), u_core_reset_sync.stage[1]_reg/QN to u_status_unit.fails[27]_reg/D; 74 of 7088 endpoints miss
    FAIL  rtl          fail registers: 2 of 3145 registers' next states differ from the RTL: sched_drain, u_status_unit.frame_corrected[7]

Causes and fixes, each now in ``flow/eco_b.tcl`` or the configuration:

- frozen: the four names are the two flops that synthesis leaves unnamed,
  which the patch script renames to revision B's names so that equiv
  pairs them. They are listed under the frozen table's except, with that
  reason.
- port_buffers: the copied gates read the three control ports on the
  ports' own nets; they now read a buffered port behind its buffer.
- slack: the patch's cones carry no repair. The ECO now repairs setup and
  then hold on the patch's nets, with every other net and cell held, on
  placement estimates. With the level's hold margin (5 ps) that took 48
  hold buffers and 311 added cells against the limit of 300; to zero,
  33 hold buffers and 75 buffers in all (296 cells added). A trial of the
  margin-5 script in a working copy read setup +11.4 ps and hold -2.6 ps
  (revision A's own two scan inputs) on its extracted routes.
- equiv and rtl: the two registers were not traced. sched_drain_reg is a
  register whose cone the patch copies from revision B, and
  frame_corrected[7] is one of the new count flops; the other seven bits
  pass. The patch script proved 36 signal matches and refuted one by z3.

The equivalence miss was traced after the run by simulating the ECO's
netlist against revision B's synthesis with the patch script's own
functions, and proving the two registers' next states with z3: they agree
while test_mode is 0. Revision B's synthesis reads rst_n in both cones,
through the core reset's test-mode bypass, and the ECO's cones read the
reset synchronizer's output instead. The patch script held test_mode at 0
as well as scan_en, so it proved that match; sign-off holds only scan_en.
Commit 3174d61 holds only scan_en, and the new patch takes the bypass's
outputs (_06896_ and _06897_) where the old one took
u_core_reset_sync.stage[1]_reg, with the same 181 cells.

Second make of gldpc_decoder_b
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second ``make gldpc_decoder_b`` on the top of the third ECO stage
(commit dc9047e, with every fix above) added 221 patch cells and 64
buffers for slew and timing (285 cells) and resized 3 cells of revision A.
Its incremental detailed route stopped in its third pass on a pin without
an access point, and the script fell back to the full route from the
guides, as written::

    [ERROR DRT-1231] Pin u_output_stage.g_buffer\[0\].g_byte\[87\].stored\[3\]_reg/D does not have access point
    [WARNING FLW-0100] u_output_stage.g_buffer\[0\].g_byte\[87\].stored\[3\]_reg/D had no access point; 12785 nets lose their wires for a full detailed route

The full route stayed at 307 markers from its fifth pass to its twelfth
(173 metal spacing, 87 shorts, 39 end-of-line keep-outs; 144 of them on
VDD or VSS, the most beside the output stage's gated clock roots, which
carry the tree's rule of double spacing). The ECO stage of revision A
routes the same roots clean because it takes that rule off every net at a
marker before it routes them again; the revision B script did not, and
now does (not yet run). The make was still in its pass over the markers'
nets when this was written, so revision B's top has no sign-off run of
this make, and none of revision B's project checks ran on it.
