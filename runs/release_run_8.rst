Release 1.0, eighth run: timing models, reference registers and link places
===========================================================================

The seventh run left four results below earlier figures: revision B's top
missed hold by 1.6 ps, flat timing missed hold by 7.6 ps at the store's
inputs, the store dropped 1.20% on VSS, and u_cp3's copy stood +31.6 ps
from the top's facing registers. This record gives the cause of each, as
probed on copies of the seventh run's final databases, the mends, and the
eighth ``make signoff``. It started at 23:16 in a fresh clone of commit
5be3d11 with an empty HOME; the clone was fast-forwarded at 23:27 to
commit cb92302, while the partitions were being routed, which changes
only the top's SDCs (below).

Causes
------

**Flat hold at the store's inputs: the partitions' timing models.** The
top, through the FF models, held u_cp1/fix_data[20]_reg to
u_store/u_arbiter.fix_data_pin[52]_reg by +23.4 ps; flat timing gave
-7.6 ps. Timed piece by piece on the same wires::

    piece                                       top with the models   flat timing
    u_cp1 clock pin to its fix_data[20] pin     150.5 ps              128.8 ps (early)
    store hold check from its clock pin         151.6 ps              160.9 ps (late clock)
    slack                                       +23.4 ps              -7.6 ps

write_timing_model writes one value for each arc, from the late path with
the model SDC's 5% derate in it, which the top then derates again at its
early factor, and it writes the setup and hold checks without derates at
all: models written with the derates swapped, or with none, gave the same
checks to the last digit (fix_data[52] hold 141.42 / 151.62 ps). So the
flat view was right and the models read the boundary about 31 ps easy.
Models written without derates, with the top's SDC derating their hold
checks by 1.05, read the path at +2.7 ps. The rest, about 10 ps, lies in
the launching copy's clock-to-output arc (144.6 ps nominal against
138.6 ps in flat timing) and in the clock pin's load, which the model
gives as a lumped 10 fF: 2.9 ps more in the last clock link. It is left
to the top's partition input step, which buffers every partition input
below 20 ps of hold at FF in the top's own timing (fix_data[52] had
616 ps of setup to spare at SS).

**The reference register at each corner.** With SS and FF loaded,
``at_mean_arrival`` took bank_read_word[22]_reg for both corners on the
store; SS alone takes drn_data[190]_reg and FF alone
u_load.g_queue[2].u_queue.entry[89]_reg, which lies 28 ps after the SS
register at SS. Read with the SS register, the store's final database
gave setup -6.13 ps and hold +0.03 ps at SS, sign-off's -6.1 and +0.0 ps;
with the shared register the flow read -3.2 and +4.0 ps. Two ways of
giving each corner its register in one session failed: OpenSTA's modes
(define_scene with -mode, read_sdc -mode) left the slow scene untimed
(worst slack +1e30), and a second delay with -add_delay and another
reference pin replaced the first one's reference, since OpenSTA keeps one
reference register for a port and clock edge (the store's setup at SS
then read -12.6 ps from the FF register).

**Revision B's hold.** Its ECO repairs hold on placement estimates of the
patch's nets, and no step timed the extracted routes after the detailed
route. The missing path runs through four LVT gates of the patched cone
(OR4x1, two OA21x2, AOI21x1).

**The store's drop.** Both worst points are macro clock delay links,
about 29.4 uW each, at the ends of rails that a strap feeds from one side
only, 4 to 5 um away. The CTS stage's ``strap_x`` skipped only straps
within 1 um of a bank, while the rows stop 2 um from it, so it chose the
straps in the halo, at 77.95 um and 40.15 um, which no rail reaches; the
legalizer then put the links at the rows' ends. Power and grid did not
change from the sixth run: the worst cells drew 29.42 and 29.45 uW in the
two runs, the level 134.15 and 133.82 mW, and the power and ground wires
of both sign-off databases are the same 37,047 shapes. Sign-off's solver
read 6.93 mV at the same cell in the sixth run and 8.40 mV in the seventh,
and each run's power on the other run's layout gave that layout's figure;
three fill cells taken out of the sixth run's layout raised it to 8.43 mV.
The solver's nodes on that rail had fallen 36 nm apart in the sixth run
and carried current sideways, so the sixth run's figure was the easy one.
With the two links moved beside the straps that feed them, the solver read
3.77 mV on VSS and 3.34 mV on VDD (0.54% and 0.48%).

**u_cp3's offset.** The top's ECO stage balances the copies' clock chains
before its full detailed route, which moved u_cp3 from about -17.1/+25.1
to -6.7/+31.9 ps (SS/FF), and nothing moved it afterwards. Its chain's
links are wire-heavy, so it is 38 ps later against the facing registers
at FF than at SS, and no link count brings both corners within 25 ps.

Mends (commits e0c8a3d, 5be3d11, cb92302)
-----------------------------------------

- ``flow/views.tcl`` writes the models without the SDC's derates. The
  top's SDCs derate the models' hold checks by 1.05 (early cell_check).
  A setup check factor below 1, which these negative checks would need,
  is refused by sign-off ("the derate helps, by 5%", first CI run of
  e0c8a3d), so commit cb92302 leaves the setup checks at 1.
- ``port_reference`` (``flow/load.tcl``) counts the port delays from the
  register that sign-off takes at a named corner (``port_reference_corner``),
  and the SDCs use it where the flow defines it. The routed threshold
  voltage swaps (``flow/vt_swap.tcl``) read the SDC for each pass: setup
  at SS, then hold at FF and at SS.
- Revision B's route session (``flow/eco_b_route.tcl``) writes eco.odb,
  swaps cells on paths that miss hold to a higher threshold voltage on its
  extracted wires (registers excluded, since its clock tree is frozen), and
  the finish stage's script writes the final database.
- The top's ECO stage swaps the threshold voltage of a copy's own clock
  links when the copy is more than 25 ps from the facing registers on the
  extracted routes (``eco_level_swaps``, ``FLW-0127``).
- ``strap_x`` takes only straps that a row spans with 0.5 um to spare.

Probes and trials
-----------------

Each ran in a folder of its own on the seventh run's databases
(``/var/cache`` copies of its build), with this session's scripts.

=====  ==============================================  ====================================================
Probe  What ran                                        Result
=====  ==============================================  ====================================================
P1     top with nominal models and the hold derate     fix_data[52] +23.4 to +2.7 ps at FF; flat -7.6 ps
P2     store final, SDC read with the SS register      setup SS -6.13, hold SS +0.03, hold FF +3.39 ps
P3     store final, the four swap passes               setup: 62 cells, -6.1 ps stays (hold SS floors it);
                                                       hold FF: none; hold SS: 226 cells, +0.0 to +1.7 ps
P4     top final, ``eco_level_swaps``                  u_cp3 -6.7/+31.9 to -16.4/+29.1 ps (two links to
                                                       SLVT), u_cp0 +25.9 to +21.4 ps, u_store +28.4 to
                                                       +24.0 ps at FF; hold FF +2.4 to +2.6 ps
P5     ``strap_x`` on the store's final links          only the links of g_bank[2] and g_bank[5] move,
                                                       to the straps at 45.74 and 72.74 um
P6     check_proc_b's placed ECO, route and finish     no hold miss, 0 swaps, hold +4.9 ps, GDS written
=====  ==============================================  ====================================================

The run
-------

Stage times (``build/signoff.times``)::

    23:16:05  start; check_proc and symbol_store side by side
    23:27     the clone fast-forwarded to cb92302 (the top's SDCs only)
    23:33:28  check_proc built (route 542 s, ECO 268 s)
    00:21:51  symbol_store built (route 1,747 s, ECO 1,719 s); the top starts
    00:40:13  check_proc signed off: SIGNOFF PASS
    01:00:59  symbol_store signed off: SIGNOFF FAIL, on its IR row alone
    01:39:41  the top built (route 1,972 s, ECO 2,329 s)
    02:07:34  the top signed off
    02:08:04  revision B built
    02:13:31  check_proc_b signed off: SIGNOFF PASS
    02:28:53  gldpc_decoder_b signed off; the project checks start
    02:43:40  the run ends (make signoff failed: the three sign-offs below
              that met a stale pending row or a new miss, flat timing of
              both revisions and check_targets)

The store's IR drop passed, so its ``symbol_store:ir`` row failed it
("nothing fails under the pending row: remove the row"). Commit cf03d68
removed the row and the store was signed off again in the clone from
01:19 to 01:33, before the top's sign-off read its verdict. Commit 1992104
gave ``signoff/pending`` this run's rows, and both tops were signed off
again in the clone from 02:44 to 03:12, with the same figures: SIGNOFF
OPEN. The hand-off views of both revisions were built in the clone
(``make handoff``, ``make handoff REVISION=B``) from 02:44 to 02:55.

The ECO stages::

    level          routed, extracted (setup SS / hold FF)   swaps (setup, hold FF, hold SS, slew)   after the ECO
    check_proc     -19.4 / +0.6 ps                           0, 0, 0, 0                             +7.5 / +4.9 ps
    symbol_store   -12.6 / +0.4 ps                           312, 9, 0, 0                           -9.8 / +3.9 ps
    gldpc_decoder  +0.5 / -21.0 ps                           0, 19, 0, 1; 13 copy links             +33.7 / +1.9 ps
    revision B     (gldpc_decoder_b route session)           hold FF 1, hold SS 0                   +30.6 / +2.3 ps

The store's setup pass, timed from sign-off's SS register, took its worst
slack from -16.2 to -12.7 ps; the shared register read -9.8 ps after the
stage, and sign-off -9.9 ps. The top's partition input step buffered 10
inputs (12 buffers), none of the store's fix_data inputs, which the
corrected models held by more than 20 ps there.

Verdicts
--------

Slack in ps at SS / TT / FF; both modes give the same figures except the
tops' setup in shift mode (+5,494.3 and +5,494.9 ps at SS).

===============  ========================  ========================  ===================================
Level            Setup SS / TT / FF        Hold SS / TT / FF         Verdict
===============  ========================  ========================  ===================================
check_proc       +7.5 / +27.4 / +38.1      +8.5 / +12.0 / +4.9       SIGNOFF PASS
symbol_store     -9.9 / +17.0 / +28.4      +4.3 / +10.2 / +3.9       SIGNOFF OPEN: slack
                 (outputs +1.3 at SS)      (outputs +19.9 at FF)
gldpc_decoder    +29.3 / +146.8 / +190.7   +5.9 / +2.8 / +0.1        SIGNOFF OPEN: electrical, levels
check_proc_b     +8.0 / +27.8 / +38.3      +8.3 / +12.1 / +4.9       SIGNOFF PASS
gldpc_decoder_b  +28.6 / +146.5 / +190.2   +8.5 / +6.1 / -0.1        SIGNOFF OPEN: slack, electrical,
                                                                     levels
===============  ========================  ========================  ===================================

Slew, worst at SS against 320 ps: check_proc 207.4, symbol_store 217.7,
check_proc_b 223.2; the tops 411.6 and 412.0 ps at u_cp3_clock_buffer/A
(below). IR drop: check_proc 0.35% / 0.34%, symbol_store 0.44% on VDD
(3.11 mV at clkbuf_4_0__f_clk_regs) and 0.54% on VSS (3.75 mV at
clkbuf_leaf_13_clk_regs), the top 0.67% / 0.63%. Power at TT on the
workload: 23.2, 133.4 and 230.6 mW. Against the seventh run:

======================================  =====================  =====================
Figure                                  Seventh run            Eighth run
======================================  =====================  =====================
symbol_store IR drop, VDD / VSS         1.09% / 1.20%          0.44% / 0.54%
symbol_store setup at SS                -6.1 ps, 103 ends      -9.9 ps, 50 ends
symbol_store hold at SS / FF            +0.0 / +3.4 ps         +4.3 / +3.9 ps
gldpc_decoder setup SS / hold FF        +27.8 / +2.6 ps        +29.3 / +0.1 ps
gldpc_decoder slew at SS                303.8 ps               411.6 ps
gldpc_decoder_b hold at FF              -1.6 ps                -0.1 ps
flat timing hold at FF (revision B)     -7.6 (-6.8) ps         -1.3 (-0.9) ps
flat timing setup at SS                 +4.2 ps                +6.0 ps
check_targets, worst copy at FF         +31.6 ps (u_cp3)       +47.7 ps (u_cp3)
======================================  =====================  =====================

The project's checks: four-state, scan shift of both revisions (16,012
and 16,052 flops at the top) and the floorplan pass. Flat timing fails on
hold at FF by 1.3 ps at u_cp3/command_index[0]_reg, from the top's
cmd_index[0]_reg, where the top's timing through the models reads
+1.9 ps; setup passes at +6.0 ps. Register files, flat: setup +533.4 ps
from them and +10.5 ps into them at SS, hold +148.1 and +3.2 ps at FF
(estimates on their typical view; the store alone gives +10.5 ps into
them, the seventh run +45.9 ps). check_targets fails on every copy's
offset at FF (+30.1 to +47.7 ps); cells 122,671 (+3.1% from 119,000), SLVT
0.0%, 1.5% and 0.1%.

New misses and their causes
---------------------------

**The tops' slew and the copies' offsets.** The top's clock tree stage
aims each copy's clock pin at the mean register arrival less the copy's
insertion delay, which it reads from the SS model's max_clock_tree_path.
The targets came out at 339.0 ps for the check processors and 233.4 ps
for the store at SS, 49 and 63 ps later than in the seventh run (289.7 and
170.6 ps, FLW-0052), and no driver of the register tree met them, so
u_cp1, u_cp2 and u_cp3 hung on clk_macro_branch_buffer at (175.4, 4.0)
um, up to 235 um from their clock buffers. Those nets gave the slew misses
(u_cp3_clock_buffer/A 411.6 ps). The copies then stood 21 to 29 ps later
against the facing registers at FF than at SS, and the ECO stage's link
swaps, with every link of the worst chains in SLVT, left u_cp3 at
-13.3/+47.9 ps. The models did not move the targets: check_proc's SS
model gives the same insertion delay in both runs (max_clock_tree_path
138.38 ps, which write_timing_model writes without derates either way),
and the store's fell from 257.5 to 243.9 ps with its own tree. The top's
register tree came out later instead, its clock gates' target from 457.0
to 492.1 ps at SS (FLW-0058), and the copies' targets follow its mean.
Why the top's tree came out 35 to 49 ps later was not traced in this
session.

**The store's input setup.** The group of fix_data[71] (port_clock_50,
one BUFx4f in LVT) misses setup by 9.9 ps at SS and holds by 18.2 ps or
more at SS and FF. In RVT the group meets setup by 7.3 ps and its hold at
SS falls to -3.8 ps, since the swap moves the late clock 22 ps at SS. The
window for that group is 9.9 to 16.5 ps of early shift, which neither
threshold voltage gives (probe on the final database).

What was not checked
--------------------

The top's and revision B's first sign-offs failed on stale pending rows
or new misses only; their second runs, from the same databases, give the
verdicts above. The per-corner reference registers are used by the
routed swap passes only: the ECO stage's repair_timing passes before the
route still time from the register nearest both means.
