Top: clock estimates against extraction, long clock nets, and the ECO route
=============================================================================

The release run of commit 293c7ba (record Release 1.0) routed the top with
hold at +4.8 ps at global route and -42.3 ps once extracted, and its ECO
stage's detailed route then stopped on a pin without an access point and
did not converge as a full route. This record reads the cause of the first
from that build's databases, and gives two runs made from them: the ECO
stage again on its routed database with a smaller hold margin and a retry
on the blocked pin, and the tree stage again with a limit on the span of a
clock net. The partitions are those of the release run throughout.

Where the extracted hold misses come from
-----------------------------------------

The worst hold paths after extraction are short: cfg_threshold[0] into
u_cp3 (-42.3 ps), status_strong[0] into status_strong[2]'s scan input
(-28.4 ps), read_data into s_axil_rdata (-25.3 ps). Their data delays are
the same in both estimates; what moved is the clock. The clock arrival at
every clock pin of the top was read at FF and SS from global-route
parasitics (global_route.odb routed again with the stage's settings) and
from the extracted SPEF of the routed database (probe scripts, not part of
the flow):

==============================  ===============  ===============
Extracted minus global route    FF               SS
==============================  ===============  ===============
Clock pins                      3,128            3,128
Mean                            -41.8 ps         -72.9 ps
Standard deviation              11.3 ps          16.5 ps
Range                           -71.2 to -9.4    -117.5 to -21.4
u_cp3/clk                       -9.4 ps          -21.4 ps
cfg_threshold[0]_reg/CLK        -70.6 ps         -116.7 ps
==============================  ===============  ===============

The registers of the status unit and the control registers arrive up to
71 ps earlier than estimated, the partitions' clock pins only 9 to 28 ps
earlier, so every path from a top register into a partition loses up to
60 ps of hold between the two. The wire capacitance of clock nets of 20
to 50 fF reads 0.68 times its global-route estimate once extracted
(median of 33 nets; signal nets of that size 1.02), so the estimate of a
long clock net is off in its resistance and capacitance alike.

A clock net's estimate is off by much only where its wire delay counts, on
long nets. To see which, the arrivals of the tree stage's result were
estimated twice, with the clock wires on M5 (the flow's setting) and on M7
(two thirds of the resistance): the arrivals moved by -32.3 ps on average
at FF, with a standard deviation of 8.2 ps and a range of -50.4 to
-12.4 ps. The nets that moved their loads most against their driver's
input were the partitions' branch (5 loads over 232 um, -30.1 ps), two
repeaters of the register tree (154 um, -19.4 ps; 155 um, -15.1 ps), the
root's delay buffer (169 um, -17.0 ps) and 15 more nets that span more
than 80 um. The tree builder's leaves span 40 um at most.

Long clock nets get repeaters
-----------------------------

The tree stage now splits every clock net whose loads lie farther than
``cts_max_clock_span_um`` (70 um at the top) from its driver: a repeater
(the root buffer's cell) goes on the driver's way to the farthest load, at
56 um from the driver on the nearest free row, takes the loads that lie
nearer to it than to the driver, and its own net is split again. A
repeater that the free rows would put beyond the limit, or no nearer to the
farthest load, was not placed in this run. This runs
once after the tree builder and once on the partitions' branch before the
partitions are balanced. A second pass after the partitions' balance put
8 more repeaters on the delay chains and the branch and took u_store 143 ps
and u_cp2 99 ps past their targets, so it was dropped; the nets that still
span more than the limit are listed by ``FLW-0080``.

=====================================  ==============  ==============
Figure at the tree stage (flow)        Release run     Span limit
=====================================  ==============  ==============
Repeaters                              -               14
Clock nets over 70 um after the stage  19 over 80 um   15
Arrival shift M5 to M7, FF, sd         8.2 ps          5.3 ps
Arrival shift M5 to M7, FF, range      38.0 ps         37.8 ps
Setup WNS at SS after repair           -25.6 ps        -8.4 ps
Hold WNS at FF after repair            -9.6 ps         -6.4 ps
Port register skew, SS / FF            51.8 / 40.3 ps  28.1 / 29.1 ps
Partitions from their target           -3.3 to 11.3    -3.9 to 9.2
Cells                                  10,903          10,621
=====================================  ==============  ==============

The range did not shrink: the longest nets left are those that the
partitions' balance makes after the split, the feed of u_cp3 from the
register tree's root net (233 um), the root's delay buffer (169 um) and
the partitions' delay chains (92 to 203 um).

The routed top with the span limit
----------------------------------

The route stage ran on that tree at twelve threads, beside the ECO run
below (100 minutes, against 77 alone). Global-route estimates made the
partitions' scan and port inputs miss hold by up to 114 ps before repair,
and the repair took 1,341 hold buffers (516 in the release run), which
cost setup its margin:

=====================================  ==============  ==============
Figure at the route stage (flow)       Release run     Span limit
=====================================  ==============  ==============
Setup WNS at SS, global route          -53.5 ps        -55.1 ps
Hold WNS at FF, global route           -39.0 ps        -115.0 ps
Hold buffers at global route           516             1,341
Setup WNS at SS after repair           +14.6 ps        -35.9 ps
Setup WNS at SS, extracted             +17.7 ps        -17.7 ps
Setup TNS at SS, extracted             0               -44.6 ps
Hold WNS at FF, extracted              -42.3 ps        -22.1 ps
Hold TNS at FF, extracted              -590.3 ps       -579.1 ps
Port register skew SS / FF, extracted  48.6 / 22.3 ps  54.5 / 41.0 ps
Detailed route markers                 0               0
Cells                                  11,457          12,002
=====================================  ==============  ==============

Once extracted, the worst hold misses are no longer at the partitions'
inputs but at scan inputs of the status unit (-22.1 ps) and the output
valid register; the worst setup endpoints are the input stage's cut flags
(-17.7 ps) and five m_axis_tdata registers (-4.5 ps at worst). The limit
halved the worst extracted hold miss but took setup from +17.7 to
-17.7 ps through the hold buffers that the global-route estimates called
for: the estimates of the split nets changed, while the extraction of the
partitions' feeds, which the limit did not reach, kept its error.

Sign-off of that route, without the ECO stage
---------------------------------------------

The ECO stage on that database did not end within the session (below), so
the routed database went through the finish and views stages as it was
(route.odb in place of eco.odb), and ``signoff run`` judged it, with the
project's flat timing and target scripts. These are the first sign-off
figures of a top built from the release run's partitions:

=====================================  =====================================
Sign-off item                          Figure
=====================================  =====================================
Setup at SS, func                      -52.7 ps (47 endpoints, TNS -0.85 ns):
                                       rd_valid to the input stage's cut
                                       flags, m_axis_tready to
                                       m_axis_tdata (-39.5 ps)
Hold at FF, func and shift             -22.1 ps (58 endpoints, TNS -0.54 ns)
Hold at SS and TT                      -7.3 ps and -16.2 ps
Clock slew at TT                       301.9 ps at u_status_unit.status_fail[0],
                                       10 of 3,100 pins over 60 ps
Signal slew                            10 pins over 320 ps at SS, worst
                                       _08657_/A1 at 431 ps (2 at TT)
IR drop, LVS, DRC, routing,            pass
equivalence, crossings, structure,
mutants, power, gatesim
levels, record                         fail: the partitions' own runs were
                                       not made in that folder, and its
                                       figures differ from the recorded run
Verdict                                SIGNOFF FAIL (not signed off)
Flat timing                            setup -21.4 ps at SS, hold -22.1 ps
                                       at FF (func), hold -22.1 ps (shift)
check_targets                          u_cp0 +50.7 ps (SS), u_cp1 -34.0 ps,
                                       u_cp2 -22.8 ps, u_cp3 -29.8 ps,
                                       u_store -18.1 ps from the top's
                                       facing registers (limit 30 ps)
=====================================  =====================================

Sign-off's setup at the ports is 35 ps worse than the flow's (-17.7 ps):
its port budgets count from each port register's own clock arrival, and
the port registers spread 54.5 ps at SS in this build. The status
register's clock comes from a repeater 128 um away: the way from its leaf
crosses a partition, so the span limit left that net as it was. The tree
stage now puts a repeater at the far load's side where the way fails
(``FLW-0079`` names those nets); at the tree stage that version placed 21
repeaters and fed all five partitions from their branch, with setup
-24.4 ps and hold -10.6 ps after repair, port register skew 26.8 ps (SS)
and 29.0 ps (FF), and a mean register arrival of 559.6 ps (505.0 ps
without it). It was not routed. The step stays off in the top's settings
until a routed run shows sign-off's setup no worse than without it.

The ECO stage's detailed route
------------------------------

Two ECO runs were made, on the release run's routed database (twelve
threads) and on the span-limited one (eight threads, beside sign-off).
Both took their hold margin pass at 1 ps in place of 5 ps
(``eco_hold_margin_ps``), which cut the top's new cells from 280 to 146
and 142:

=====================================  ==============  ==============
ECO stage (flow)                       Release DB      Span limit DB
=====================================  ==============  ==============
Slew buffers / resized                 27 / 69         23 / -
Hold buffers, two passes               95 + 24         105 + 14
Clock drivers one size larger          2               1
Nets routed again                      414             395
Markers after iterations 0 and 1       1,658 / 208     1,534 / 190
Iteration 2                            DRT-1231        DRT-1231
=====================================  ==============  ==============

Both stopped at the start of iteration 2 on a scan-enable pin of an output
stage row buffer register (g_byte[121].stored[0] and g_byte[88].stored[7])
that has no access point; the first two iterations only repair around
markers, the third is the first to take up every net of its windows. The
ECO stage now clears the wires of the blocked cell's nets and routes again
(``eco_blocked_retries``, two at the top; ``FLW-0078``). On the release
database that retry passed iteration 2 and went 1,900, 405, 384, then 200
markers in each of iterations 3 to 19, a count that did not move once:
172 metal spacing and 12 shorts, 132 on M2 and 49 on M1, 140 of them
between VDD or VSS and the output stage's clock roots and scan nets. The
routed database itself reads clean with the detailed router's own check
(drt::check_drc over 140 to 230 um by 0 to 30 um, where the markers
are). A count that stays fixed for 17 iterations is one that no rip-up
can change, between shapes that the route keeps; the shapes that the ECO
stage adds near those wires are its new cells and the fill put into the
gaps around them, decap cells among it, whose M1 fingers the routed
wires never saw. The gaps now take plain fill only (FILLERxp5, FILLER).
The span-limit database's run has that change, and it did not cure the
blocked pins: with plain fill in the gaps it stopped on the same pin at
iteration 2 (markers 1,534 and 190 before it), and its retry went 1,752,
379, then stopped at iteration 2 on another row buffer register's scan
enable (g_byte[95].stored[2]). That run was stopped there, as its second
retry could only repeat that pattern. Every blocked pin so far is the SE
pin of an SDFHx1 in the output stage's south rows, where the new hold
buffers stand, and only iteration 2 meets it; the pin's access, not the
fill, is what the next run has to read (the cell's access points with its
new neighbours, before the route). A stalled count also cost 17
iterations of about three minutes, so the top's ECO route now ends after
12 (``eco_route_iterations``).

What is open
------------

The top's ECO route has not been shown to converge; the clock slew at
the status register, the input setup at rd_valid and m_axis_tready, the
partition hold and check_targets' spread stay open with the figures above.
Next: a leaf buffer beside a register whose clock wire is longer than the
limit, in the ECO stage or the tree stage, and the ECO route with plain
fill in the gaps read to its end.
