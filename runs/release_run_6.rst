Release 1.0, sixth run: register-file checks derated
====================================================

Every SDC now derates the register file's setup and hold checks by 1.10,
as well as its arcs (commit 5a7109b). The timer takes a check's late
factor for setup and its early factor for hold. A two-cell case in
OpenSTA showed it: the 50 ps library setup and hold times became 55 ps
with both factors at 1.10, and the hold time became 45 ps with an early
factor of 0.90. ``make signoff`` started at 10:22 in a fresh clone of
commit 5a7109b with an empty HOME.

The store's route gate
----------------------

The first start stopped in the store's route stage::

    [ERROR FLW-0060] setup WNS -124.3 ps at global route is below the -120 ps limit for detailed routing

At global route the store had 1,123 hold endpoints short at FF, the worst
-92.3 ps at g_bank[5]'s wdata_in[41], most of them at the register files'
write inputs, which now carry a 55 ps hold check beside their 14 ps hold
uncertainty. Hold repair added 577 buffers (+2.5% area), and on the
longest write paths they cost setup. g_bank[10]'s wdata_in[1] fell to
-124.3 ps through a chain of four hold buffers, the last driven by 101 ps
of wire (307 ps of slew at SS). One more setup repair on that global-route
database gave -7.4 ps, and -11.5 ps after legalization, with no buffer
removed.

The route stage now repairs setup once more when hold repair leaves it
below the level's limit for detailed routing (commit 57e53ec). The store's
limit is -120 ps, as at the other levels, and the other levels stayed
above it, so the repair ran at the store alone. The top had started on
the store's placed views and was stopped. The run was started again at
11:12 in the same clone, fast-forwarded to commit 57e53ec. The content
stamps kept every stage up to the clock tree of both partitions and the
top's synthesis, whose inputs had not changed. Every other stage ran
again from the files of commit 57e53ec. The store at global route::

    after repair
    setup WNS SS    -11.7 ps
    setup TNS SS    -103.6 ps
    hold WNS FF     -28.0 ps
    hold TNS FF     -528.9 ps

Stage times (``build/signoff.times``)::

    11:12:42  restart; check_proc and symbol_store side by side
    11:29:48  check_proc built (route 640 s, ECO 299 s)
    12:24:09  symbol_store built (route 3,154 s, ECO 1,030 s); the top
              starts, check_proc's sign-off beside it
    13:05:27  the store's sign-off ends
    13:46:55  the top built (route 2,211 s, ECO 2,342 s); its sign-off and
              revision B start
    14:16:17  the top's sign-off ends
    14:36:35  revision B built
    14:46:29  check_proc_b signed off
    15:06:03  gldpc_decoder_b's sign-off ends; the project checks start
    15:22:05  the run ends

Verdicts
--------

Slack in ps; both modes give the same figures except where noted.

===============  ========================  ========================  =====================================
Level            Setup SS / TT / FF        Hold SS / TT / FF         Verdict
===============  ========================  ========================  =====================================
check_proc       +7.7 / +27.7 / +37.7      +8.2 / +13.0 / +5.1       SIGNOFF PASS
symbol_store     -89.7 / -30.7 / -0.8      +22.6 / +11.1 / +1.5      SIGNOFF OPEN: slack, ir
                 (outputs +8.9 at SS)      (outputs -1.0 at FF)
gldpc_decoder    -6.1 / +111.2 / +162.5    +7.2 / +2.4 / -5.3        SIGNOFF FAIL: slack, electrical;
                                                                     open: levels
check_proc_b     +7.6 at SS                +5.1 at FF                SIGNOFF PASS
gldpc_decoder_b  -2.1 / +109.5 / +160.2    +9.6 / +6.2 / -4.4        SIGNOFF FAIL: slack, electrical;
                                                                     open: levels (second run)
===============  ========================  ========================  =====================================

In shift mode the top's setup is +5,467.7 ps at SS, since scan shift runs
at its own period. The top passes grid, routing, LVS and IR drop (0.57%
on VDD, 0.61% on VSS), which failed in the fifth run on a misoriented
clock link, and DRC, equivalence, mutants and every other check. Its
misses:

- Setup -6.1 ps at SS from m_axis_tready to m_axis_tdata[33]_reg and [19]
  (2 of 7,008 endpoints). The ECO stage read +2.0 ps. The input carries
  three hold buffers from the route stage (hold5094, hold3014, hold5095,
  about 65 ps at SS), and its delay counts from the register nearest the
  mean clock arrival, which sign-off chooses on the final tree and the
  stage chose before its clock edits.
- Hold -5.3 ps at FF at u_store/drn_ready. The stage's partition input
  step read -10.8 ps and gave it one hold buffer (FLW-0119), which its
  hold passes read as enough and the extracted routes did not.
- Slew 345 ps at long_net_1_buffer/A and 339 ps at _08655_/A at SS,
  against 320 ps.

The store
---------

The store's setup fell from -7.1 ps in the fifth run to -89.7 ps at SS,
on 361 of 10,954 endpoints, at its port inputs (fix_data[46] into
u_arbiter.fix_data_pin[46]_reg). The route stage left -15.4 ps of setup
and -8.3 ps of hold at FF on 347 endpoints. The ECO stage's hold repair
then added 448 buffers, and the worst input paths took two each (76 ps at
SS)::

    after the ECO, extracted
    setup WNS SS    -64.8 ps
    setup TNS SS    -3197.4 ps
    hold WNS FF     1.5 ps

With them fix_data[46] holds by +36.7 ps at FF and +62.4 ps at SS, so
they were bought for hold at SS, where the register's clock arrives 93 ps
after the mean arrival from which the input budget counts. The store's
IR drop is 1.07% on VDD (7.46 mV at hold11521) and 0.99% on VSS. Both
misses stand in ``signoff/pending`` with these figures.

Paths at the register files
---------------------------

``scripts/register_file_slack.tcl`` times each partition's final database
in both modes at SS and FF, and flat timing gives the same split across
the top. Every figure here rests on the register file's typical view and
is an estimate::

    check_proc    func   from  2 register files: setup SS +533.2, setup FF +584.9, hold SS +192.1, hold FF +183.4 ps
    check_proc    func   to    2 register files: setup SS +467.9, setup FF +617.8, hold SS +57.5, hold FF +5.1 ps
    symbol_store  func   from 16 register files: setup SS +493.6, setup FF +533.9, hold SS +123.8, hold FF +138.0 ps
    symbol_store  func   to   16 register files: setup SS -21.8, setup FF +379.2, hold SS +63.4, hold FF +6.0 ps

Flat timing across the top (24 register files), same run::

    func   setup at SS  from a register file 493.6 ps, to a register file -21.8 ps (estimates)
    func   hold  at FF  from a register file 138.0 ps, to a register file 6.0 ps (estimates)

Shift mode gives the same hold figures and setup several ns larger. The
worst hold of check_proc (+5.1 ps at FF, data[29] into
u_buffer_low.u_macro/wdata_in[29]) is such a path. The register files
draw 12.1 mW of each check processor's 23.2 mW and 96.8 mW of the store's
134.2 mW (the instances' power in sign-off's power run), 145.2 mW of the
top's 231.5 mW in all, so the power and the IR drop figures are estimates
too. The script failed as it should on a checkout without routed
databases (REGISTER FILE SLACK FAIL: build/check_proc/final.odb does not
exist, exit code 1).

Project checks
--------------

The project checks' last lines::

    FOURSTATE PASS: 11 control outputs known in 2090 core cycles, with 32 read-data beats and 2 control responses
    SCAN SHIFT PASS: check_proc 2 chains, 2096 flops, longest 1050; symbol_store 2 chains, 4532 flops, longest 2266; gldpc_decoder 12 chains, 16012 flops, longest 3034
    FLAT TIMING FAIL: func setup at SS misses by 21.8 ps; func hold at FF misses by 11.3 ps; shift hold at FF misses by 11.3 ps
    TARGETS PASS: cells 126868 (+6.6% from 119000), check_proc SLVT 0.0%, symbol_store SLVT 0.0%, gldpc_decoder SLVT 0.0%, port registers within 30.0 ps of the top's at every boundary, layer settings as specified, notch obstructed, nothing above M7
    FLOORPLAN PASS: check_proc / symbol_store / gldpc_decoder
    revision B: SCAN SHIFT PASS (gldpc_decoder 12 chains, 16052 flops, longest 3074); FLAT TIMING FAIL: func setup at SS misses by 21.8 ps; func hold at FF misses by 10.4 ps

Flat timing misses setup at the store's register-file write inputs
(u_store/g_bank[1]'s wdata_in[4], -21.8 ps, as in the store's own run)
and hold at u_store/u_arbiter.drain_ready_pin_reg behind the top's
drn_ready (-11.3 ps, where the top's own timing reads -5.3 ps at the
partition pin). check_targets passes: the ECO stage's copy balance left
u_cp0's port registers at +27.7 ps at FF on the extracted routes
(FLW-0115), within the 30 ps, so its row is gone from
``signoff/pending``. The cell count grew by 3,523 over the fifth run,
most of it the store's hold buffers at the register files' inputs.

What was not run
----------------

- ``make handoff REVISION=A`` ran in the clone after the run (15:23 to
  15:35). Every stand-alone SDC of the three levels holds the two
  ``-cell_check`` lines. Revision B's hand-off was not written.
- Revision B's top was signed off beside check_proc_b, whose report it
  reads for power, IR drop and levels, and found none (``macro.report:
  there is no file build/signoff/check_proc_b/report.json``). Commit
  7e7cbf6 orders the two. Its sign-off ran again in the clone after the
  run, as given below.
- No attempt was made on the store's setup, the top's setup from
  m_axis_tready or the top's slew within this run.

After the run
-------------

Revision B's top, signed off again in the clone once check_proc_b's
report was there (15:23 to 15:45)::

    SIGNOFF FAIL gldpc_decoder_b (not signed off): 26 passed; failed: slack, electrical; open: levels; not applicable: lock, antenna, rebuilt, faults, record

Setup -2.1 ps at SS from m_axis_tready to m_axis_tdata[33]_reg (1
endpoint), hold -4.4 ps at FF at u_store/drn_ready, and slew 342 ps at
long_net_1_buffer/A, the top's three misses. Power (231.5 mW), IR drop
(0.58% and 0.62%), equivalence and the frozen table pass. The ECO
itself read +5.3 ps of setup and -4.4 ps of hold on its extracted routes,
with 269 cells added.

The ECO stage's partition input step gave u_store/drn_ready one hold
buffer at -10.8 ps, which the stage's hold passes read as enough. Commit
37a11fe gives such an input a chain of buffers long enough to reach the
step's 20 ps limit (three here, two on u_cp3's cmd_index[0..3]). A trial
of the top's ECO stage with it, at six threads on a copy of this run's
route stage, made the same clock edits (FLW-0106) and read +5.3 ps of
setup and +1.2 ps of hold on its extracted routes. Its sign-off (in the
trial's own folder, no partition runs) passed hold at FF with +1.2 ps and
grid, routing, LVS, IR drop (0.61%) and DRC, and still missed setup from
m_axis_tready (-3.3 ps on the same two endpoints) and the slew of the
same two pins (342 and 336 ps). Record failed on figures that the folder
cannot give (power without the partitions' runs).
