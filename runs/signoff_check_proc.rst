check_proc whole sign-off
=========================

With the 40 ps hold budget at its pins, check_proc went from placement to
GDS in one pass and passed the whole sign-off run on its routed database::

    PASS  slack        36 of 36 items passed, 83 s
    PASS  power        3 of 3 items passed, 428 s
    PASS  gatesim      24 of 24 items passed, 449 s
    PASS  drc          3 of 3 items passed, 459 s
    PASS  ir           2 of 2 items passed, 474 s
    SIGNOFF PASS check_proc: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The flow's last figures and sign-off's agree within 2 ps.

==========================  ==========  ==========  =========  ========
Stage                       Setup SS    Setup TNS   Hold FF    DRC
==========================  ==========  ==========  =========  ========
after the tree              -20.9 ps    -20.9 ps    +4.6 ps    -
global route, repaired      -0.6 ps     -1.9 ps     +7.2 ps    -
detailed route, extracted   +2.8 ps     0           +0.5 ps    0
sign-off                    +4.8 ps     0           +0.5 ps    0
==========================  ==========  ==========  =========  ========

The flow's misses at the tree and at global route are all scan_in into a
scan input, which only the flow times, since it leaves scan enable free
for hold repair.

Sign-off's slack per mode and corner (the shift mode's budgets scale with
its period, so its worst paths are the same):

=============  ===============  ===============  ==============  ===============
Corner         Setup            Output setup     Hold            Output hold
=============  ===============  ===============  ==============  ===============
SS             +4.8 ps          +20.5 ps         +7.5 ps         +96.2 ps
TT             +25.3 ps         +89.0 ps         +13.4 ps        +48.7 ps
FF             +35.2 ps         +126.7 ps        +0.5 ps         +21.7 ps
=============  ===============  ===============  ==============  ===============

Other figures from the run: 23.25 mW on the workload at TT (15.3 mW of it
the two register files at 1.6 mW each and their Liberty), static drop
0.34% on VDD and VSS (limit 1.0% at this level), 22,853 signal nets with
no open, short or rule violation, port register skew 9.0 ps at SS, clock
slew 28.3 ps at TT. The register files have a typical view only, so the
paths through them, their power and the drop are estimates. The DRC deck
ran on 36 of the die's 81 windows, and 9,574 markers in 14 rules that
stock blocks also break were not judged. The sign-off run leaves out flat
timing, which the project's own script covers at the top.
