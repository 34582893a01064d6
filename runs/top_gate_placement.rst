Top: clock gates placed before the tree
=======================================

The top's one-thread placement of commit 37fc42d (record Release 1.0,
third run, section The top's placement is not repeatable) repeats, but it
missed sign-off's setup by 40.8 ps::

    fail setup/func/SS: -0.040794 ns (at least 0), rd_valid to u_input_stage.u_main_gate.u_icg/ENA; 11 of 7008 endpoints miss
    fail port_skew/func/SS/clk_core: 0.049113 ns (at most 0.04545), u_input_stage.spare_data[45]_reg/CLK at 0.4145, mean 0.4637

Cause
-----

The path is the input stage's main clock gate's enable, which rd_valid
reaches through the register slice's load condition (with ld_ready from the
store). Its layout at sign-off:

=====================================  ==================  ==================
Cell                                   Placement           After the tree
=====================================  ==================  ==================
rd_valid pin                           (0.0, 4.2)          (0.0, 4.2)
enable logic (AO32, OR2, OA21)         (78 to 81, 7 to 12) (78 to 81, 7 to 12)
main gate                              (80.2, 11.9)        (8.9, 58.9)
gate's 97 registers (rd_data slice)    centre (3.0, 58.2)  centre (3.0, 58.2)
=====================================  ==================  ==================

- The tree builder moves every clock gate to the middle of its registers
  (all 23 gates of the top moved 8 to 80 um in that run's tree stage), so
  the enable logic that placement had put beside the gate ended 120 um of
  wire away from it: the last net read 19.7 fF, 147 ps of slew at the pin
  and 79 ps of setup time for the gate.
- The gate is clocked about 200 ps ahead of its registers (296 ps against
  the 499 ps of the register that the port budgets count from, at SS),
  which the ideal clock of placement does not show: the path had +16.4 ps at
  placement and -58.0 ps after the tree.
- rd_valid, rd_ready and rd_last stood at the south end of the rd_ pins,
  54 um from the middle of the rd_data pins where the gate ends.

Change (commit db2b36f)
-----------------------

- ``model_clock_gates`` (``flow/ports.tcl``): at global placement a gate
  whose registers are all placed goes to their centre and stays there; at
  the placement stage, before its repairs, every gate goes to its
  registers' centre; in both, every gate's clock pin takes
  ``place_gate_clock_advance_ps`` (200 ps at the top) as a negative ideal
  latency, so that timing-driven placement and the placement's repair see
  the enable paths as the tree will leave them.
- The top's floorplan puts rd_ready, rd_valid and rd_last between the two
  halves of the rd_data pins.

At global placement no gate had all its registers placed (the rd_data
slice's port registers are placed, the spare registers are not), so the
first step moved nothing; the placement stage moved all 23 gates, 7.7 to
44.3 um (FLW-0112).

Run
---

The top's stages from the floorplan to the views ran on commit db2b36f's
flow, with the partitions of the third release run (the same final
databases as a build of this commit gives), global placement at one
thread and the other stages at 12 threads, beside the fourth release run's
partitions. Sign-off ran on the result with every check (``signoff run -j 4
signoff/gldpc_decoder.toml``), then flat timing and check_targets.

=====================================  =========================  =========================
Figure                                 Commit 37fc42d              Commit db2b36f
=====================================  =========================  =========================
Placement, worst slack (ideal clock)   +16.4 ps                    +25.6 ps
Tree, setup at SS before repair        -145.4 ps                   -19.6 ps
Tree, setup at SS after repair         -58.0 ps (main gate)        +0.4 ps
Tree, port register spread at SS       195.7 ps                    42.2 ps
Global route, setup after repair       -108.3 ps                   +9.8 ps
Detailed route, setup / hold           -40.6 / -12.8 ps            +13.5 / -10.6 ps
Detailed route, markers                436                         414
ECO, setup / hold                      -47.7 / -7.6 ps             +11.2 / -3.3 ps
Sign-off slack                         FAIL: setup -40.8 ps,       FAIL: setup +44.4 ps, hold
                                       hold -7.6 ps                -3.3 ps at FF (3 endpoints)
Sign-off clocks (port skew at SS)      FAIL, 49.1 ps               PASS
Flat timing, func setup / hold         -25.5 / -7.6 ps             +3.9 / -4.5 ps
check_targets                          TARGETS PASS                FAIL, u_store +32.6 ps at SS
Top cells after the ECO                11,648                      12,072
=====================================  =========================  =========================

Every other sign-off check of the top passed on commit db2b36f, but for
the levels check, which stays open through the store, and the record
check: the trial's folder held no sign-off run of the partitions, and its
power read 4.2 mW against the 230.6 mW of ``runs/signoff.csv``, as in the
one-thread trial of commit 37fc42d (4.1 mW); the cause was not read.

What stays
----------

- Hold at u_cp3's command_index inputs, from the top's cmd_index registers,
  -3.3 ps at FF in sign-off and -4.5 ps in flat timing. The ECO stage's
  copy balance took a link off u_cp3's clock chain (FLW-0106, -29.5 ps by
  its estimate) before its hold repair, and the estimate counts a changed
  net as a lumped load, so the copy's clock came later than the repair saw.
- check_targets: the store's port registers +32.6 ps at SS from the top's
  facing registers. The same step read the store at +31.6 ps, took off a
  link of 42.7 ps and expected -11.1 ps; the routed top gave +32.6 ps.

Both come from the ECO stage's estimate of the clock chains that it edits,
and record Top: a second ECO pass takes them up.
