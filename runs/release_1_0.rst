Release 1.0: one make signoff from a fresh clone
================================================

The run
-------

Commit 293c7ba was cloned into an empty folder on a 15-core machine at
2.0 GHz with 47 GB, and ``make signoff`` ran there from
2026-12-23T02:16:55Z. Nothing of an earlier build was reused.

One flow file changed during the run. The top's ECO stage of a copy of
the same flow, built beside the run, stopped on DPL-0036 at a slew buffer
that the repairs had put over a partition (record Top: the reset pin's
port group, section The copy's later stages). Commit c1b8f79 moves such cells to the
nearest free row before the fill goes back; the run's clone was brought to
that commit at 05:03:51Z, while the top was in its route stage, so the
top's ECO stage ran the new ``flow/eco.tcl``. It moved ten cells there, one
of them 28.9 um::

    [INFO FLW-0077] 10 new cells off rows moved to the nearest free row: {hold5710 0.4 um} {hold5707 0.5 um} {wire5701 5.5 um} ... {wire5678 28.9 um}

The partitions' ECO stages had run the file of commit 293c7ba. Whether the
new step would have moved any of their cells was not checked, so a rebuild
from commit c1b8f79 redoes their ECO stages and may differ from this run.

Wall time by stage
------------------

Seconds, from each stage's own timer. The partitions ran side by side at
six (check_proc) and eight (symbol_store) threads, the top at twelve.

==============  =====  =====  ===  ======  =====  ====  =====  =====  ======  =====
Level           synth  floor  pdn  gplace  place  cts   route  eco    finish  views
==============  =====  =====  ===  ======  =====  ====  =====  =====  ======  =====
check_proc      40     13     35   87      39     120   1236   524    49      72
symbol_store    20     16     39   94      53     693   3757   1632   72      103
gldpc_decoder   15     11     88   56      28     673   4601   -      -       -
==============  =====  =====  ===  ======  =====  ====  =====  =====  ======  =====

The sign-off runs took 31 minutes at check_proc and 38 at symbol_store
(two jobs each, one after the other, beside the top's build).

Verdicts
--------

check_proc: SIGNOFF PASS. Setup +7.6 ps at SS and hold +4.7 ps at FF in both
modes, no negative slack; IR drop 0.34%; DRC 0 errors, LVS pass; 22,651
placed cells.

symbol_store: SIGNOFF OPEN (slack, ir). Setup -38.6 ps at SS in both modes
(337 of 11,557 endpoints, TNS -3.78 ns), +4.4 ps at TT; hold +4.4 ps at FF;
IR drop 1.07% (7.49 mV) against its 1.0% share; DRC 0 errors, LVS pass;
19,984 placed cells. The flow's ECO stage fell back to the full detailed
route (20,385 nets) and converged; its own figures were -29.5 ps of setup
and +4.4 ps of hold.
