Top: the ECO stage's full detailed route, far clock pins and clock chains on extracted routes
=============================================================================================

Every ECO stage of the top so far stopped in its detailed route: the
incremental route on a pin without an access point (DRT-1231) at its third
pass, the full route that followed at 227 markers (record Release 1.0).
This record gives the cause of the stop, a run of the ECO stage that
starts with the full route on the release run's routed database (run E1),
and a rebuild of the top from its tree stage with three more changes
(run E2). Both use the partitions of the release run of commit 293c7ba.
The runs were made from working copies of the flow, E1 at six threads and
E2 at eight (thirteen for its ECO stage). E2 ran the flow of commit
c12e535; the commit that carries this record moves the ECO stage's clock
balance step after the start of incremental global routing, for the
reason given under Run E2; run E3 ran it.

Why the incremental route stops
-------------------------------

A worker of the detailed router takes a pin into its net with those of
the pin's access points that lie inside the worker's box, and stops with
DRT-1231 where none does. In a route from scratch a pin enters a worker
only through its access points. In an incremental route the kept wires
bring nets into a worker, and with them pins whose access points, computed
afresh for the changed placement, lie outside the box (the release run's
route stage found 268 unique cells for pin access, its ECO stage 278).
The ECO stage's third pass is the first whose boxes are offset and which
takes every net of a box, which is why every stop came there, on a
different pin after each retry. This was read from the router's source
and the logs; no probe of a single worker was made.

Run E1: the full route from the start
-------------------------------------

The ECO stage of the committed flow (plain fill in the gaps, hold margin
1 ps) ran on the release run's routed database with ``eco_full_route``
set, so that every signal wire came off after the repairs and the block
was routed again from its guides. The repairs were those of the release
run (27 slew buffers, 69 cells resized, 95 + 24 hold buffers, two clock
drivers one size larger, 414 nets changed).

The route converged as the route stage had:

==========  ===============  =================
Pass        Route stage      ECO stage, E1
==========  ===============  =================
0           5,113            5,319
1           697              745
2           439              498
3           5                29
4           0                1
5                            1
6                            0
Time        68 min, 12 thr.  92 min, 6 threads
==========  ===============  =================

The 200 markers between the supply nets and the output stage's clock roots
that stopped the incremental route did not appear. With the gaps around
the new cells taking plain fill only, the full route of the same repairs
ended at 0 markers, where the release run's full route, with decap cells
in those gaps, had stayed at 227.

Figures of the ECO stage (flow, extracted):

==========================  ===============  ===============
Figure                      Routed           After the ECO
==========================  ===============  ===============
Setup WNS at SS             +17.7 ps         +17.8 ps
Hold WNS at FF              -42.3 ps         -5.2 ps
Hold TNS at FF              -590.3 ps        -20.6 ps
Port register skew SS/FF    48.6 / 22.3 ps   48.2 / 22.2 ps
Cells                       11,457           11,603
DRC markers                 0                0
==========================  ===============  ===============

The hold repair was made on the extracted routes of the routed database,
and the full route then moved every wire; 7 endpoints came out of it
between -0.4 and -5.2 ps. The ECO stage's margin pass therefore takes 5 ps
at the top now (``eco_hold_margin_ps``).

The finish and views stages followed, and ``signoff run`` judged the
result in that working copy (levels and record fail there by
construction: the partitions' own runs were not made in it):

=====================================  =====================================
Sign-off item (run E1)                 Figure
=====================================  =====================================
Setup at SS, func and shift            +16.9 ps, no endpoint misses
Hold at FF, func and shift             -5.2 ps (7 endpoints, TNS -20.6 ps),
                                       worst cfg_threshold[1]_reg to
                                       u_request_receiver.reset_age[3]_reg/SI
Clock slew at TT                       345.7 ps at
                                       u_status_unit.status_fail[0]_reg/CLK,
                                       9 of 3,100 pins over 60 ps
Signal slew                            6 pins over 320 ps at SS, worst
                                       _08657_/A1 and _08701_/A1 at 411 ps;
                                       at FF u_cp3_clock_buffer/A at 326 ps
Port register skew                     31.4 ps (pass)
IR drop                                1.07% (7.5 mV), pass
DRC, routing, LVS                      0, 0, pass
Structure, crossings, placement,       pass
grid, power, corners, constraints
Equivalence, size, gate-level          pass (a second run with
simulation                             ``--only``, after the synthesized
                                       netlist was copied into the working
                                       copy, which the first run lacked)
Mutants, bench, coverage               pass
levels, record                         fail, as said above
Verdict                                SIGNOFF FAIL (not signed off)
=====================================  =====================================

Flat timing on the final netlists and parasitics of all three levels:
setup +0.7 ps at SS, hold -5.2 ps at FF in both modes (TNS -20.8 ps), worst
across a partition boundary -0.2 ps. check_targets: u_cp3's port
registers +53.8 ps (SS) and +55.8 ps (FF) from the top's facing
registers, u_store's +50.6 and +31.4 ps, u_cp0 to u_cp2 within the 30 ps;
122,191 placed cells.

Run E2: far clock pins, long wires and the clock chains again
-------------------------------------------------------------

Three causes that E1 left were removed in the flow, and the top was built
again from its placement:

- Far clock pins. The tree builder left 11 clock pins of registers and
  gates more than 50 um from their driver, the farthest
  u_status_unit.status_fail[0]_reg at 141.8 um from a second-level buffer
  of the register tree; its slew read 345.7 ps at TT in E1's sign-off. The
  tree stage now puts a buffer beside every such pin
  (``cts_max_sink_reach_um``, FAR CLOCK SINKS, ``FLW-0097``): six buffers in
  this run, and the ECO stage found no clock pin to give a larger driver.
- Long wires. _08657_ and _08701_ hang on a 201 um wire from one NAND2x1,
  which the global-route estimate kept within the slew margin and which
  read 411 ps at SS in E1's sign-off. The route stage now caps a signal
  wire at 150 um (``route_max_wire_length_um``).
- Clock chains. The tree stage balances the partitions' clock pins and
  the port register groups on placement estimates, and the routed clock
  does not follow them: with the tree stage's estimate on M5, extracted
  arrivals at the registers lay 40 ps earlier on average at SS (standard
  deviation 22 ps), while the branch to u_cp3 read 177 ps of wire against
  133 ps estimated. The ECO stage now takes links out of, or adds links
  to, each partition's delay chain and each port register group's chain
  on the extracted arrivals at SS (``eco_clock_balance``, ``FLW-0098``).
  On the release run's database that step would have taken two links off
  u_cp3's chain (+55.4 ps) and one off u_store's (+28.4 ps).

The first ECO stage of E2 stopped in legalization (DPL-0033): the new
links were made before the stage listed its unchanged cells, so they were
held in place on top of the links beside them. The step now runs after
that list. The second ECO stage ran to its end at thirteen threads.

=====================================  ==============  ==============
Figure (flow)                          Release run     E2
=====================================  ==============  ==============
Setup WNS at SS after the tree         -25.6 ps        -52.4 ps
Setup WNS at SS, global route, repair  +14.6 ps        -22.0 ps
Buffers of the global-route repair     -               327 in 239 nets
Hold buffers at global route           516             401
Setup WNS at SS, routed, extracted     +17.7 ps        -6.1 ps
Hold WNS at FF, routed, extracted      -42.3 ps        -27.1 ps
Hold TNS at FF, routed, extracted      -590.3 ps       -2,722.1 ps
Clock chain links added / removed      -               9 / 1
Hold buffers, ECO stage (two passes)   95 + 24 (E1)    406 + 309
Nets routed again (changed)            414 (E1)        1,390
Detailed route markers, passes 0-4     (E1 above)      5,170, 736,
                                                       562, 10, 0
Detailed route time                    92 min (E1)     66 min, 13 thr.
Setup WNS at SS after the ECO          +17.8 ps (E1)   +8.1 ps
Hold WNS at FF after the ECO           -5.2 ps (E1)    +2.8 ps
Port register skew SS / FF             48.2 / 22.2     43.9 / 26.0 ps
Cells                                  11,603 (E1)     12,259
=====================================  ==============  ==============

The tree stage's setup after repair read -52.4 ps on the input stage's
cut flags, whose port group (port_clock_9) the estimate put about 96 ps
before the input delay's reference; the ECO stage found that group
20.2 ps early on extracted routes and gave it one link.

``signoff run`` on E2, in its working copy:

=====================================  =====================================
Sign-off item (run E2)                 Figure
=====================================  =====================================
Setup at SS, func and shift            +4.0 ps, no endpoint misses
Hold at FF, func and shift             +2.8 ps, no endpoint misses; +21.5 ps
                                       at SS
Slack item                             passes; it fails only because the
                                       pending row of the top's slack now
                                       covers nothing
Clock slew at TT                       60.7 ps at
                                       u_status_unit.status_strong[2]_reg,
                                       4 of 3,100 pins over 60 ps
Signal slew                            3 pins over 320 ps at SS, worst
                                       _08657_/A1 and _08701_/A1 at 558 ps
Routing, LVS, parasitics               fail: 2 nets open,
                                       port_clock_1_eco_delay_3 and
                                       port_clock_3_eco_delay_5
IR drop, DRC                           1.13% (7.9 mV), 0 errors: pass
Port register skew                     32.4 ps (pass)
Equivalence, size, gate-level          pass
simulation, structure, crossings,
mutants, bench, coverage
=====================================  =====================================

The two open nets are outputs of links that the clock balance step made
before the stage started incremental global routing, so they got no
guides and the detailed router left them unrouted; their timing was read
as lumped loads. The step now runs after that start (not yet run). The
NAND2x1 wire to _08657_ and _08701_ still has no repeater: the global
route stage's repair found 220 long wires and buffered 239 nets, and
which step left this one without a buffer was not read.

check_targets on E2: u_cp0 +25.6 ps (SS) and +26.4 ps (FF), u_cp1 +14.0
and +12.7 ps, u_cp2 +20.8 and +17.8 ps, u_cp3 +10.1 and +16.4 ps, u_store
+37.5 and +20.1 ps from the top's facing registers, against 30 ps; 122,847
placed cells (+3.2%). Flat timing stopped on the two nets without
parasitics, which is a failure; E1's figures stand for it.

Run E3: the clock balance step after the start of global routing
----------------------------------------------------------------

The ECO stage of commit 04d46d2 ran again on E2's routed database, at ten
threads: the same clock chain edits and repairs (1,390 nets changed), a
full route of 5,134, 703, 518, 13 and 0 markers (77 minutes), setup
+8.5 ps and hold +2.7 ps in the flow. Its ``signoff run``:

=====================================  =====================================
Sign-off item (run E3)                 Figure
=====================================  =====================================
Setup at SS, func and shift            +6.1 ps, no endpoint misses
Hold at FF, func and shift             +2.7 ps, no endpoint misses
Routing, LVS, parasitics               pass (they fail only because the
                                       pending rows written for E2's open
                                       nets now cover nothing)
Clock slew at TT                       60.7 ps at
                                       u_status_unit.status_strong[2]_reg,
                                       3 of 3,100 pins over 60 ps
Signal slew                            3 pins over 320 ps at SS, worst
                                       _08657_/A1 and _08701_/A1 at 558 ps
IR drop, DRC                           1.14%, 0 errors: pass
Port register skew                     32.5 ps (pass)
Other items                            pass, except levels and record as
                                       said above
Verdict                                SIGNOFF FAIL (not signed off)
=====================================  =====================================

Flat timing on E3: setup -0.2 ps at SS, hold -0.4 ps at FF in both modes
(one endpoint each). check_targets: u_store +37.0 ps at SS, u_cp0 to
u_cp3 at +9.9 to +26.3 ps.

What stays open
---------------

- Signal slew at _08657_ and _08701_ (558 ps at SS), clock slew at three
  status registers (60.7 ps at TT against 60 ps), u_store's port registers
  (+37.0 ps at SS against 30 ps) and flat timing (-0.2 ps of setup,
  -0.4 ps of hold).
- The top's ECO stage now routes the whole top (66 to 92 minutes), which
  keeps ``make signoff`` above a session; revision B's top ECO script still
  routes incrementally and uses decap fill, and has not run at the top.
