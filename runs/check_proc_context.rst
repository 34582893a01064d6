check_proc in the top's clock context
=====================================

check_proc passed its first whole sign-off alone with +0.5 ps of hold at
FF, while flat timing of the first pass read its register-file write data
30.5 ps short of hold. A partition that passes only alone is not closed, so
its constraints now take what the top's routed tree delivers to its clock
pin, and its register files' write inputs keep a margin for the difference.

Changes
-------

- Clock pin: the top's routed tree gives u_cp0 to u_cp3 a clock transition
  of about 28 ps at SS at their clk pins. The driving cell on every input
  (BUFx4_ASAP7_75t_R, which sign-off's SDC check requires on the clock pin
  too) gives the pin 29 ps, so it stands for the tree; the SDC says so
  beside ``set_driving_cell``. A ``set_input_transition`` on the clock pin
  in an earlier try failed the SDC check ("clk: no set_driving_cell").
- Register-file write inputs: ``set_clock_uncertainty -hold 14`` on the
  register files' wclk pins, 6 ps above the core's 8 ps. The flat run read
  these inputs 0.5 ps better than the partition alone, and other blocks of
  this kit read 4 to 6 ps worse, so 6 ps covers the difference seen. A
  pin's uncertainty replaces its clock's for setup as well, and this run's
  SDC gave these pins none for setup; the SDC now sets
  ``set_clock_uncertainty -setup 27`` on them too.
- Tree root: the first build with these constraints (flow figures: setup
  -15.7 ps and hold -1.4 ps at route, +8.3 ps and +5.4 ps after the ECO
  stage) kept four M2 spacing markers on clknet_0_clk against the rails
  beside its driver, at the same coordinates after every ECO reroute,
  with the net's double-spacing rule cleared too. The root net now routes
  on the kit's rules (``cts_clock_ndr none``, as the store has), and that
  build's whole sign-off was not finished.

Result
------

The build of commit a26c95c ran from synthesis to views in 18 minutes at
six threads (route 577 s, ECO stage 246 s), and its whole sign-off run
passed::

    PASS  slack        36 of 36 items passed, 128 s
    PASS  drc          3 of 3 items passed, 560 s
    PASS  ir           2 of 2 items passed, 373 s
    PASS  mutants      2 of 2 items passed, 623 s
    SIGNOFF PASS check_proc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

==========================  ==========  ==========  =========  ========
Stage                       Setup SS    Setup TNS   Hold FF    DRC
==========================  ==========  ==========  =========  ========
after the tree              -19.7 ps    -36.2 ps    +6.9 ps    -
global route, repaired      -25.4 ps    -50.1 ps    +8.3 ps    -
detailed route, extracted   -24.8 ps    -49.6 ps    +2.7 ps    0
after the ECO stage         +4.9 ps     0           +5.2 ps    0
sign-off                    +7.6 ps     0           +5.2 ps    0
==========================  ==========  ==========  =========  ========

The ECO stage removed 2 surplus hold buffers and routed 35 nets again.
Port register latency at the tree is 173.2 to 182.2 ps at SS. The hold
margin at the register files now covers the difference seen in the first
pass; flat timing on this build and a rebuilt top has not been run, so
that the partition closes in the top's context is not yet shown.
