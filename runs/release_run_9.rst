Release 1.0, ninth run: the register files' setup uncertainty
==============================================================

The check processor's SDCs gave the register files' write clock pins a
hold uncertainty alone (``set_clock_uncertainty -hold 14 [get_pins
*/wclk]``). A pin's uncertainty replaces its clock's, for setup as well as
hold, so every setup check at those pins was timed with no uncertainty
instead of the core's 27 ps. This record gives the mend, the checks that
now catch such a line and a fault in the landing figure, and the ninth
``make signoff``, which rebuilt every level on the mended SDCs. It
started at 22:11 in a fresh clone of commit fa64367 with an empty HOME.
The clone was fast-forwarded at 01:19 to commit ded3288 and at 01:40 to
commit 5d67cfc, each changing ``signoff/pending`` alone for the rows that
the run had shown; the second came before revision B's top was signed off.
Commit ffceaca, in between, adds ``scripts/check_uncertainty.py`` and its
place in the Makefile's list of the project's checks, which the running
``make`` had already read; the check was run by hand in the clone.

Mends (commits fa64367, ffceaca)
--------------------------------

- Both check_proc SDCs set ``set_clock_uncertainty -setup 27`` on the
  write clock pins beside the 14 ps hold uncertainty. OpenSTA on the
  synthesized netlist, before and after, at
  u_buffer_high.u_macro/wdata_in: no clock uncertainty line in the setup
  path before, 27.0 ps after; the hold path keeps 14.0 ps.
- ``scripts/check_uncertainty.py`` fails an SDC in which one target of
  set_clock_uncertainty (its objects, or a pair of clocks) has -setup or
  -hold alone, and fails on an unreadable file, a file without any
  uncertainty and a command it cannot parse. CI runs it on
  ``constraints/`` and on ``tests/cases/uncertainty_hold_alone.sdc``, which
  must fail; the check_proc SDCs of commit 905d16c fail it at their wclk
  line. Sign-off's sdc check passed those SDCs.
- The bench reads PERF at the end of every case run. Its landing field
  must lie between 66 and 80 cycles after a case with corrections (GLDPC
  decoder specification, section Schedule and cycle budget: corrections at
  the processor's pins from cycle 65, a limit of 80) and be 0 after one
  without. A status unit that adds 128 to the landing of a component two
  starts back (``{1'b1, landing_age[p]} + 8'd40`` in the 24-to-43 branch)
  printed FIGURE landing_cycles 200 and passed every run before; it now
  fails seven of the twelve runs (landing 196 to 200), and the design
  passes all twelve in both revisions (landing 68 to 72). The drawn
  mutants give the same score as before: 26 of 30 and 18 of 20 at the top.

The run
-------

Stage times (``build/signoff.times``)::

    22:11:50  start; check_proc and symbol_store side by side
    22:30:54  check_proc built (route 595 s, ECO 296 s)
    23:13:35  symbol_store built (route 1,825 s, ECO 1,290 s); the top starts
    23:34:57  check_proc signed off: SIGNOFF PASS
    23:58:34  symbol_store signed off: SIGNOFF OPEN (slack)
    00:38:34  the top built (route 2,317 s, ECO 2,313 s)
    01:13:53  the top signed off: SIGNOFF FAIL (a new hold miss without a
              row, and its slew row, which nothing failed under)
    01:19     clone at ded3288; the top signed off again: SIGNOFF OPEN
    01:36:17  revision B built; check_proc_b signed off: SIGNOFF PASS
    01:40     clone at 5d67cfc
    01:58:23  gldpc_decoder_b signed off: SIGNOFF OPEN
    02:16:18  the project's checks end

The run took 4 h 4 min to its last check, the top's second sign-off
beside revision B's build included.

Verdicts
--------

Slack in ps at SS / TT / FF; both modes give the same figures except the
tops' setup in shift mode (+5,523.2 and +5,524.4 at SS).

===============  ========================  ========================  ===================================
Level            Setup SS / TT / FF        Hold SS / TT / FF         Verdict
===============  ========================  ========================  ===================================
check_proc       +5.5 / +27.0 / +37.2      +5.9 / +11.0 / +2.0       SIGNOFF PASS
symbol_store     -7.8 / +20.6 / +27.5      +4.0 / +8.0 / +3.4        SIGNOFF OPEN: slack
                 (outputs +5.0 at SS)      (outputs +12.1 at FF)
gldpc_decoder    +18.7 / +135.8 / +181.5   +10.9 / +1.0 / -7.6       SIGNOFF OPEN: slack, levels
check_proc_b     +5.2 / +26.9 / +37.2      +5.9 / +11.0 / +2.1       SIGNOFF PASS
gldpc_decoder_b  +20.6 / +130.9 / +181.6   +12.4 / +2.3 / -5.6       SIGNOFF OPEN: slack, levels
===============  ========================  ========================  ===================================

Slew, worst at SS against 320 ps: check_proc 207.9, symbol_store 225.9,
gldpc_decoder 209.4, check_proc_b 209.7, gldpc_decoder_b 220.5 ps. IR
drop: check_proc 0.36% / 0.34%, symbol_store 0.43% on VDD and 0.53% on
VSS, the top 0.68% / 0.64%. Power at TT on the workload: 23.2, 133.4 and
230.6 mW (revision B 230.7 mW). Against the eighth run:

======================================  =====================  =====================
Figure                                  Eighth run             Ninth run
======================================  =====================  =====================
check_proc setup SS / hold FF           +7.5 / +4.9 ps         +5.5 / +2.0 ps
check_proc to a register file, setup    +466.6 ps              +420.4 ps
symbol_store setup at SS                -9.9 ps, 50 ends       -7.8 ps, 52 ends
gldpc_decoder setup SS / hold FF        +29.3 / +0.1 ps        +18.7 / -7.6 ps
gldpc_decoder slew at SS                411.6 ps               209.4 ps
gldpc_decoder_b hold at FF              -0.1 ps                -5.6 ps
flat timing hold at FF (revision B)     -1.3 (-0.9) ps         -7.6 (-5.6) ps
flat timing hold across boundaries      -1.3 ps                +8.9 ps
check_targets, worst copy at FF         +47.7 ps (u_cp3)       +34.9 ps (u_cp0)
======================================  =====================  =====================

The project's checks: check_uncertainty (run by hand in the clone, 24
commands in 6 files), four-state, scan shift of both revisions (16,012
and 16,052 flops at the top) and the floorplan checks pass. Register
files (estimates on their typical view), functional mode: check_proc
setup +531.6 ps from them and +420.4 ps into them at SS, hold +178.6 and
+2.0 ps at FF; the store +540.7 and +5.0 ps, +149.4 and +4.3 ps. Flat
timing fails on hold at FF (below); its setup passes at +5.0 ps.
check_targets fails on u_cp0 alone; cells 122,913 (+3.3% from 119,000),
SLVT 0.0%, 1.2% and 0.0%.

Misses and their causes
-----------------------

**The top's hold at FF, -7.6 ps (revision B -5.6 ps).** Six scan hops
from the output port registers into the output stage's storage
registers. The worst, m_axis_tdata[52]_reg to
u_output_stage.g_buffer[1].g_byte[124].stored[0]_reg/SI, launches at
224.7 ps (port_clock_7) and captures at 280.2 ps behind the g_cycle[8]
fill gate, 55.5 ps of skew, against one hold buffer on the hop (hold3740,
BUFx2, 15.0 ps at FF). The ECO stage's routed pass changes only threshold
voltages; it moved 4 cells with no gain (FLW-0122). Flat timing reads the
same hop at -7.6 ps. No attempt has been made on these hops in this
session.

**u_cp0's offset, +34.9 ps at FF.** The top's clock tree stage aimed the
check processors at 309.1 ps at SS (339.0 ps in the eighth run) and fed
u_cp0 from clknet_0_clk, u_cp1 from clknet_1_0_0_clk_regs, u_cp2 from
clk_macro_branch and u_cp3 from clk_regs (FLW-0052); the tops' slew is
back within the limit. u_cp0 stands
+14.5 ps at SS and +34.9 ps at FF from the facing registers; the level
swaps left its links as they were.

**The store's input setup, -7.8 ps.** The same port register group as in
the eighth run (port_clock_50: fix_data[85] and fix_data[71]); its cause
and attempts are in ``signoff/pending``.

What was not checked
--------------------

The top's first sign-off failed on the new hold miss and on a stale slew
row; its second run, from the same database at commit ded3288, gives the
verdict above. The drawn mutants were run at the top on this session's
bench in the working tree, not in the clone; the clone's sign-offs ran
them again with the same bench (the top: 26 of 30 and 18 of 20). No ECO or closure work followed the run.
