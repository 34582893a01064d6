Store: input hold budget at 60 ps and an ECO route that converges
=================================================================

The fourth store attempt (record Store: port groups after the mean, input
hold left to the ECO stage) showed that an input hold budget of 60 ps
removes most of the hold repair that cost the inputs their setup, but its
ECO stage's detailed route did not converge. This record covers the change
of the budget on the main line, the whole ``make signoff`` that was started
on it, and the ECO stage's route.

A whole run from a clean clone
------------------------------

``make signoff`` was started on a clean clone of commit dcf5872 (the budget
at 60 ps, the ECO stage's new cells padded by one site, slew repair on
revision B's patch nets, and the sign-off runs beside the builds). This
machine took about twice the stage times of the machine of the rebuild of
commit a26c95c:

==============  ==================  ==================
Stage           Rebuild of a26c95c  This run
==============  ==================  ==================
check_proc cts  83 s                140 s
check_proc      577 s               1,408 s
route
check_proc      246 s               565 s
ECO stage
check_proc,     18 min              41 min
synth to views
symbol_store    374 s               744 s
cts
symbol_store    1,875 s             3,779 s
route
==============  ==================  ==================

At that pace the whole run (the partitions side by side, the top, both
revision B ECOs, five sign-off runs and the project's checks) needs about
five hours, and the run was stopped after 1 h 47 min, when the store's ECO
stage had shown the same failure as the fourth attempt.

The store's build repeated the fourth attempt exactly (same thread count,
same inputs): global route with repair -3.3 ps setup and +0.3 ps hold,
detailed route -15.9 ps setup (TNS -318.8 ps) and -2.2 ps hold at FF
(TNS -6.3 ps), port registers 255.0 to 292.7 ps at SS. The worst routed
setup path is inside the store, from the arbiter's block register to a
bank's read enable through a 9-load INVx1 (213 ps of slew); 80 of the 93
failing endpoints start at an input port.

The ECO stage's route
---------------------

Its detailed route stopped twice on a load queue register's pin without an
access point, and the run after that started from 4,817 markers::

    [ERROR DRT-1231] Pin u_load.g_queue\[2\].u_queue.entry\[60\]_reg/SE does not have access point
    [WARNING FLW-0072] u_load.g_queue\[2\].u_queue.entry\[60\]_reg had no access point; its nets are routed again
    [ERROR DRT-1231] Pin u_load.g_queue\[8\].u_queue.entry\[26\]_reg/D does not have access point
    [INFO DRT-0199]   Number of violations = 4817.

Each of the following was tried on the same routed database and stopped
on the same pin:

======================================================  =====================================
Change to the ECO stage                                 Result
======================================================  =====================================
new cells padded by one site (commit dcf5872)           stop on entry[60]/SE, then entry[26]/D
hold repair in two passes (below)                       stop on entry[60]/SE
old fill put back outside windows around changed        stop on entry[60]/SE
cells, new cells padded by two sites
pin_access on the final placement and fill, which       stop on entry[60]/SE
found a point for every pin (stdCellPinNoAp = 0)
detailed_route -no_pin_access on those points           stop on entry[60]/SE, then entry[26]/D
======================================================  =====================================

Neither register moved, and no new cell stands within 6.7 um of
entry[60]; entry[26] has a new slew buffer one site away. The stop comes
from the router's incremental mode, ten to forty seconds into its first
pass. The stage now takes every signal wire off on such a stop, keeps the
guides, and routes the whole block in detail, as the route stage does. At
the store it starts there (``eco_full_route``, whose default in the ECO
stage is on for the store alone, so that the level's settings file, which
every stage reads, stays as it was). The padding of two sites, the fill put
back before legalization and the two-pass hold repair stay; pin_access and
-no_pin_access were dropped again, since they changed nothing.

Hold repair in two passes
-------------------------

The ECO stage repaired hold with its 5 ps margin in one pass that allowed
setup violations, so every endpoint within 5 ps of hold took a buffer even
where its setup already missed. It now repairs real misses first (margin
0, setup may pay) and then the margin only where setup allows. On the
store's routed database:

==========================  =================  =================
Figure                      One pass           Two passes
==========================  =================  =================
endpoints short of hold     219                47, then 174 within the margin
hold buffers                219                46 + 64
==========================  =================  =================

Result
------

The ECO stage of commit 7c8fac4 (the same as that of commit 9efcf5b) on
the store's routed database, at eight threads: repairs as above, 20,672
nets routed again in detail from their guides, and the detailed route
converged in six passes::

    [INFO FLW-0075] 25483 of 35346 fill cells back in place
    [INFO FLW-0071] 410 nets to route again
    [INFO FLW-0076] 20672 nets lose their wires for a full detailed route
    [INFO DRT-0199]   Number of violations = 10047.
    [INFO DRT-0199]   Number of violations = 1867.
    [INFO DRT-0199]   Number of violations = 1477.
    [INFO DRT-0199]   Number of violations = 74.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

The stage took 1,754 s.

=================================  =================  =================  =================
Figure (flow, SS setup, FF hold)   Third run (40 ps)  Fourth (60 ps)     This run (60 ps)
=================================  =================  =================  =================
Setup WNS routed, extracted        -42.1 ps           -15.9 ps           -15.9 ps
Hold WNS routed, extracted         -15.6 ps           -2.2 ps            -2.2 ps
Hold buffers added in the ECO      592                219                110
Setup WNS after the ECO stage      -81.7 ps           -34.0 ps           -28.0 ps
Setup TNS after the ECO stage      -15.4 ns           -3.4 ns            -1.12 ns
Hold WNS after the ECO stage       +1.0 ps            +5.0 ps            +4.5 ps
Detailed-route markers after ECO   0                  2,246              0
Slew or capacitance misses, flow   -                  -                  0
Port registers after the ECO, SS   265.6 to 301.6 ps  -                  255.0 to 291.2 ps
=================================  =================  =================  =================

The inputs' setup is still short. The routed database's own miss
(-15.9 ps) grew by 12 ps through the full detailed route and the hold
buffers. The port registers still spread 36 ps at SS and 28 ps at FF
(record Top: why m_axis_tready misses setup gives a likely cause).

The same ECO stage on check_proc's routed database of the clean clone kept
its incremental route (35 nets, 0 markers), with setup +4.9 ps and hold
+4.7 ps in the flow (+5.2 ps before the two-pass hold repair). Its whole
sign-off run gives SIGNOFF PASS, setup +7.6 ps at SS and hold +4.7 ps at
FF.

Sign-off
--------

``signoff run`` on the store's build of commit 9efcf5b::

    OPEN  slack   fail setup/func/SS: -0.036404 ns (at least 0), fix_data[59] to u_arbiter.fix_data_pin[59]_reg/D; 330 of 10954 endpoints miss, by 3.406 ns in all
    OPEN  ir      fail drop/VDD: 1.0704 % (at most 1), 7.49 mV at g_bank[2].u_bank.u_macro_clock_delay_8_buffer

==============================  ==================  ==================
Figure (sign-off)               Rebuild of a26c95c  Commit 9efcf5b
==============================  ==================  ==================
Setup WNS at SS                 -92.2 ps            -36.4 ps
Setup TNS at SS                 -19.0 ns (356)      -3.41 ns (330)
Setup WNS at TT                 -32.2 ps            +1.5 ps
Hold WNS at FF                  +1.0 ps             +4.5 ps
Electrical                      pass                pass
IR drop, VDD / VSS              1.07% / 1.06%       1.07% / 1.06%
==============================  ==================  ==================

Every other check of the run passes. The top has not yet been timed with
this store: the top's hold repair must now hold the store's inputs 20 ps
longer, and flat timing has to show it.
