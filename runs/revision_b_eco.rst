Revision B ECO
==============

Revision B's two changes were made as ECOs on revision A's finished
databases with ``flow/eco_patch.py`` and ``flow/eco_b.tcl`` (specification,
section Revision B, Physical ECO). The runs below worked on copies of
revision A's final databases in ``build/ecob/a``: check_proc's from the
finish stage of the RTL of commit 63207d5, and the top's from the RTL of
commit da2535e, the last that its final database was built from. Revision
B's RTL was each of those with the patches in ``eco/``. Every run used 4
threads or fewer.

Patch
-----

=============  =========  =========  =======  =========  ===============  =====================
Level          Changed    New flops  Renamed  New cells  Proofs           Folder
=============  =========  =========  =======  =========  ===============  =====================
check_proc     65         0          0        79         none             build/ecob/patch_cp
check_proc     65         0          0        89         45, 9 refuted    build/ecob/patch_cp2
gldpc_decoder  15         40         26       181        40, 0 refuted    build/ecob/patch_top2
=============  =========  =========  =======  =========  ===============  =====================

At check_proc the 65 registers are the two lanes' ``fix_`` output registers,
sts_fail and sts_count, which the guard changes, and sts_strong, which the
patterns seldom toggle and which is copied from revision B for that reason.
At the top the queue entry grows from 11 to 19 bits, and the script found
the inserted field at bit 5, so 24 flops above it take revision B's names.
Two flops that synthesis left unnamed (``_9927_`` and ``_9928_``) pair with
revision B's ``_10203_`` and ``_10204_``. Of the 15 registers copied at
first, 8 are the read data bits that carry STATUS[23:16] and 7 are
registers that the patterns seldom toggle. Three of those 7 (the two reset
synchronizers' first stages and landing_value[7]) take a tie in both
revisions, and the script now leaves such registers alone, which gives 12
registers and 179 cells (``build/ecob/patch_top3``).

ECO runs at check_proc
----------------------

The first patch took a signal of revision A wherever its simulated values
equalled those of revision B's signal. The ECO itself ran clean, but
equiv failed on the second lane (``build/ecob/so_cp_eq``)::

    FAIL  equiv        5 of 6 items passed, 91 s
            fail registers: 30 of 2096 registers' next states differ from the synthesised netlist: fix_bank[4]_reg, fix_bank[5]_reg, fix_bank[6]_reg, fix_bank[7]_reg, fix_data[16]_reg and 25 more

The second lane's write needs a passing component, a sixth entry
(write_fill = 6) and the matching cycle, which the random patterns met too
seldom to tell revision A's pass from revision B's keep. So a signal gated
by pass was taken for one gated by keep. Since then every match is proved
by z3 over all inputs before it is used, and a refuted match is copied from
revision B instead. The second patch had 9 of 54 matches refuted and 10
more cells. Its netlist passed equiv (``build/ecob/so_cp_eq2``). The second
run stopped after routing on a Tcl error in the router's retry, which now
runs at global level.

The third run (``build/ecob/cp_b3``) routed with 0 violations, but sign-off
found every new net open (``build/ecob/so_cp_b3``)::

    FAIL  routing      4 of 5 items passed, 195 s
            fail opens: 89 of 22856 signal nets open: eco_net_1 (eco_cell_11/A on M1 at 55.701 5.283 um does not reach eco_cell_66/A), ...

The new nets had been made before incremental global routing started, so
they got no guides, and the detailed router left them alone. The script now
starts incremental global routing before its first edit and warns (FLW-0090)
about any net to route that has no guides. The fourth run
(``build/ecob/cp_b4``) is the check processor's revision B.

=========================  ==============  ==============
check_proc                 Revision A      Revision B ECO
=========================  ==============  ==============
Setup WNS at SS            +3.5 ps         +3.3 ps
Hold WNS at FF             -5.7 ps         -4.7 ps
Hold TNS at FF             -10.9 ps        -8.5 ps
Cells added, removed       -               89, 86
Cells moved                -               0
Nets routed again          -               187
Router violations          -               0
Cell area                  -               3,242.8 um2
=========================  ==============  ==============

Slack is the ECO script's own, on extracted parasitics in one session with
both corners (``build/ecob/cp_b4/reports/eco_b.txt``). Sign-off on that
database (``signoff run ... --only equiv,frozen,goals,routing,placement,antenna``,
``build/ecob/so_cp_b4``) gave::

    PASS  placement    4 of 4 items passed, 24 s
    PASS  frozen       5 of 5 items passed, 84 s
    PASS  routing      5 of 5 items passed, 195 s
    PASS  equiv        6 of 6 items passed, 195 s
    PASS  goals        3 of 3 items passed, 0 s

The goal on the sum of added and moved cells failed, as it must, on a copy
of the configuration whose limit was 10 (``build/ecob/so_cp_bad``, on the
first run's database)::

    FAIL  goals        2 of 3 items passed, 0 s
            fail eco_cells: 79 (at most 10)

Top
---

The top's ECO added 221 cells (the 181 of the patch and the 40 flops) and
removed 45. Cells whose start fell inside a partition were moved out of it
first, and legalization then moved new cells by up to 27.1 um. Detailed
routing stopped before its first iteration (``build/ecob/top_b/eco_b.log``)::

    [ERROR DRT-0222] Pin u_core_reset_sync.stage\[0\]_reg_2183/H is not visited by any guide
    [ERROR DRT-0222] Pin u_status_unit.landing_value\[7\]_reg_2182/L is not visited by any guide
    [ERROR DRT-0222] Pin u_ctrl_reset_sync.stage\[0\]_reg_2188/H is not visited by any guide

The three pins are tie cells beside the flop that each drives. Their nets
were routed again after the ECO removed a dead gate that they also fed.
Destroying their wires and routing them globally once more gave the same
three errors. That run made its edits before incremental global routing
started, as did the check processor's third run, whose new nets came out
open. With the changed script and the 179-cell patch, the top's ECO got
past global routing without a pin lacking guides (219 cells added, 45
removed, 356 nets routed again, new cells moved up to 27.3 um), but that
run had not finished detailed routing when this record was written, so the
top's revision B has no database yet.

Not run
-------

- A whole sign-off run of either revision B configuration, the scan shift
  simulation of revision B's chains, and the check processor's revision B
  views. The GDS of the fourth run was streamed with ``flow/gds.py`` but not
  checked by DRC or LVS.
- The make targets were checked with ``make -n`` only, because they depend
  on revision A's finish stamps.

check_proc on the rebuild of a26c95c
------------------------------------

``make check_proc_b`` on the rebuilt revision A (7 minutes at four threads)
added 89 cells, removed 86, moved none and routed 187 nets again, with 0
router violations; its own figures on extracted parasitics are setup
+5.2 ps at SS and hold +5.5 ps at FF. The whole sign-off run of
``signoff/check_proc_b.toml`` on it passed equivalence with the
resynthesized patched RTL, the frozen table, the goals, slack (setup
+7.7 ps, hold +5.2 ps), clocks, routing, DRC, LVS and IR drop, and
failed::

    FAIL  electrical   11 of 13 items passed, 41 s
            fail slew/func/SS: 60 pins over; worst eco_cell_81/B 0.4033 ns (at most 0.32), eco_cell_69/B 0.4033 ns (at most 0.32)
    SIGNOFF FAIL check_proc_b (not signed off): 28 passed; failed: electrical, record

The record check failed because ``runs/signoff.csv`` had no row for
check_proc_b; the rows now come from this run's figures. The slew misses
are the ECO script's: it places the patch's gates as synthesis mapped them
and repairs no slew on their nets. The top's revision B ECO was not run on
this rebuild.

check_proc with slew repair on the patch's nets
-----------------------------------------------

The ECO script now repairs slew on the nets that a new cell touches, with
every other net and every cell of revision A held by dont_touch, before it
legalizes the new cells. On check_proc's build of commit 9efcf5b
(``make check_proc_b``, four threads)::

    [INFO FLW-0091] 9 buffers added on the patch's nets for slew

=============================  ==================  ==================
Figure                         Rebuild of a26c95c  Commit 9efcf5b
=============================  ==================  ==================
cells added                    89                  98
cells removed                  86                  86
cells moved                    0                   0
nets routed again              187                 196
setup WNS at SS (flow)         +5.2 ps             +5.3 ps
hold WNS at FF (flow)          +5.5 ps             +4.7 ps
slew misses (sign-off)         60, worst 403 ps    0
setup WNS at SS (sign-off)     +7.7 ps             +7.9 ps
hold WNS at FF (sign-off)      +5.2 ps             +4.7 ps
verdict                        SIGNOFF FAIL        SIGNOFF PASS
=============================  ==================  ==================

Equivalence with the resynthesized patched RTL, the frozen table (ports,
pins, pin order, outline, clock tree), the goals (98 added, 0 moved, sum
98 against 300), DRC, LVS and IR drop pass in the same run. The top's
revision B ECO has not run on a rebuilt revision A in this build, and the
scan shift of revision B's chains was not run on it.

The top's revision B on extracted wires
---------------------------------------

The ECO script repaired the patch's nets on placement estimates of every
net. On the top of commit db2b36f (record Top: clock gates placed before
the tree; that top's ECO stage of one pass) the estimates read revision
A's control port at up to -90 ps of hold at FF on 330 endpoints, which
revision A's extracted routes time at no less than -3.3 ps, and the hold
repair put 96 buffers on the patch's nets. The script now reads revision
A's extracted SPEF after the estimate, so that every net of revision A
keeps its extracted wires, and estimates again only the 357 nets that a
new cell touches (``est::estimate_parasitic_net``, FLW-0117).

Both runs below ran the top's ECO, its route session and GDS at ten
threads on that top, with check_proc_b of the third release run; sign-off
did not run on them.

=============================  ===================  ===================
Figure                         Every net estimated  Revision A extracted
=============================  ===================  ===================
patch cells                    221                  221
repair buffers (FLW-0091)      151                  57
  of them for hold             96                   3
cells added                    372                  278
setup WNS at SS, routed        -99.2 ps             -105.8 ps
hold WNS at FF, routed         -8.4 ps              -5.2 ps
DRC markers                    0                    0
=============================  ===================  ===================

Setup misses in both at the new frame_corrected counters, from
u_status_unit.status_count[9]_reg through eight repeaters that repair_design
put on its long net and nine levels of the patch's logic (-105.8 ps); the
setup repair, which may not buffer revision A's nets, ended at -46.9 ps on
its estimates. The hold left (-5.2 ps) is revision A's own miss at u_cp3's
command_index inputs. Revision B's top therefore stays open on setup on
this revision A.

Placement at the loads and taps on revision A's repeaters
---------------------------------------------------------

On the run above the worst path ran from u_status_unit.status_count[9]_reg
at (397, 14) um, beside u_cp3, through eight repeaters to the patch's
select of the four processors' counts (eco_cell_89, an OA222) at (215, 75)
um, between the store and u_cp2, where the mean of its pins had put it,
and back through two more repeaters to the adder and the new
frame_corrected registers at about (385, 12) um. Revision A's own counter
of corrections sits beside those registers, at (400 to 425, 10 to 15) um,
with its inputs crossing the block once. The clock reached the launching
register 90 ps after the new registers (port registers facing u_cp3 sit on
a late branch), which the path had no room for.

Two changes to flow/eco_b.tcl (commit 213a99d):

- a new gate starts at the mean of its placed loads, a new flop at the mean
  of all its placed neighbours, in twelve passes;
- a new gate's input on a net of revision A takes the net of that net's
  non-inverting repeater tree whose nearest pin lies closest to the gate
  (FLW-0118), so that a long input joins revision A's chain at its end.

Both runs below ran the top's revision B ECO on the same top as above (the
top of commit db2b36f) with check_proc_b of the third release run, at six
threads; sign-off did not run on them::

    [INFO FLW-0118] 51 inputs of new gates taken from a repeater of their net
    [INFO FLW-0091] 51 buffers added on the patch's nets for slew and timing, 7 cells of revision A resized

=============================  ==============  ================  ===================
Figure                         Mean of pins    At loads          At loads, with taps
=============================  ==============  ================  ===================
setup WNS before repair (est)  -249.1 ps       -175.1 ps         -12.1 ps
setup WNS after repair (est)   -46.9 ps        +12.4 ps          +13.6 ps
slew buffers (RSZ-0038)        47 on 13 nets   94 on 17 nets     50 on 16 nets
cells added                    278             325               272
setup WNS at SS, routed        -105.8 ps       -2.6 ps           +42.1 ps
setup TNS at SS, routed        -580.9 ps       -10.2 ps          0
hold WNS at FF, routed         -5.2 ps         -3.6 ps           -3.4 ps
DRC markers                    0               0                 0
=============================  ==============  ================  ===================

Without the taps, each long input of the patch ran its own chain of small
repeaters from its source (status_valid[0] through fourteen BUFx3 to the
select, -2.6 ps), and the patch came to 325 cells against the limit of
300. With them the patch's inputs leave revision A's chains where those
end, by revision A's counter. The hold left (-3.4 ps) is revision A's own
miss at u_cp3's cmd_index inputs, which the top's ECO stage now buffers
(run record Top: partition input hold).

The same script on check_proc (check_proc of the release build of commit
db2b36f, four threads) took 6 inputs from repeaters and added 12 repair
buffers, 101 cells in all (98 before): setup +6.0 ps at SS and hold +4.8
ps at FF on its extracted routes, against +5.3 and +4.7 ps before.
