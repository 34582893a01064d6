Release 1.0: one make signoff from a fresh clone
================================================

The run
-------

Commit 293c7ba was cloned into an empty folder on a 15-core machine at
2.0 GHz with 47 GB, and ``make signoff`` ran there from
2026-12-23T02:16:55Z. Nothing of an earlier build was reused.

One flow file changed during the run. The top's ECO stage of a copy of the
same flow, built beside the run, stopped on DPL-0036 at a slew buffer that
the repairs had put over a partition (record Top: the reset pin's port
group, section The copy's later stages). Commit c1b8f79 moves such cells
to the nearest free row before the fill goes back; the run's clone was
brought to that commit at 05:03:51Z, while the top was in its route stage,
so the top's ECO stage ran the new ``flow/eco.tcl``. It moved ten cells
there, one of them 28.9 um::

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

The top
-------

The top's tree stage put its partitions within 11.3 ps of their targets
and its ten port register groups between 511.1 and 531.5 ps against a mean
arrival of 523.4 ps. In this build the reset pin's group lies among the
others (record Top: the reset pin's port group). Routing converged to 0
markers in five passes of its detailed route (68 minutes at twelve
threads), with setup met and hold left to the ECO stage:

=================================  ==================
Figure (flow, SS setup, FF hold)   Release run
=================================  ==================
Setup WNS after the tree           -25.6 ps
Hold WNS after the tree            -9.6 ps
Setup WNS at global route, repair  +14.6 ps
Hold WNS at global route, repair   +4.8 ps
Setup WNS routed, extracted        +17.7 ps
Hold WNS routed, extracted         -42.3 ps (TNS -0.59 ns)
Port registers routed, SS          454.7-503.3 ps
=================================  ==================

The ECO stage resized two clock drivers for slew, one of them a second
level buffer of the register tree whose net reaches
u_status_unit.status_fail[0]_reg 141 um away at 330.5 ps of slew (the same
register as in the open clock slew item), and added 27 slew buffers and
253 hold buffers. Its incremental detailed route stopped on a pin without
an access point, as in the copy, and the full detailed route of 12,038
nets from their guides then stayed at 227 markers from its fifth pass to
its twentieth::

    [ERROR DRT-1231] Pin u_output_stage.g_buffer\[1\].g_byte\[121\].stored\[0\]_reg/SE does not have access point
    [WARNING FLW-0072] u_output_stage.g_buffer\[1\].g_byte\[121\].stored\[0\]_reg/SE had no access point; 12038 nets lose their wires for a full detailed route
    [WARNING FLW-0073] 133 nets at the route's markers are routed again: _00156_ _00355_ _00623_ ...

Of the 227 markers 175 are metal spacing and 28 shorts, 150 lie on M2,
and 126 lie between a supply net and a clock net: 91 of them on the roots
of the output stage's fill gate trees and of the register tree, the rest
on the fill gates' own outputs.

The stage then routed the 133 nets at the markers again, taking the tree's
rule of double spacing off any of them that had it. The router starts each
call with a pass over the whole die (22 minutes here, to 1,196 markers),
and the second call ended at 229 markers after twenty passes, of the same
kinds (175 metal spacing, 30 shorts, 126 between a supply net and a clock
net). The run was stopped at 2026-12-23T09:16:57Z, 7 h 0 min after its
start, in the third call; the stage had run 3 h 41 min.

What the run did not reach
--------------------------

The top's ECO stage had not ended when the run was stopped, so the run
has no top database after routing, no sign-off run of the top, no
revision B build of this revision A, no hand-off views and none of the
project's checks on layout. The four-state simulation, which needs no
layout, was run by hand in the run's folder and passed::

    FOURSTATE PASS: 11 control outputs known in 2090 core cycles, with 32 read-data beats and 2 control responses

The partitions took 1 h 48 min side by side, and the top's stages up to
its ECO stage 1 h 31 min (the stages' own timers). The top's ECO stage
alone ran almost three times as long as its route stage without ending. At
that rate the whole run needs more than eight hours, against the five that
the partitions' figures and the top's route stage suggested.

Next
----

- The top's ECO route. The incremental route stopped on a pin without an
  access point at both builds of the top that reached it, as at the
  store. Destroying only the blocked nets' wires and routing again did not
  serve the store (its stop came back and the retry stayed above 2,000
  markers), and the full route from guides does not converge at the top.
  The two stops lay on scan and data pins of the output stage's row
  buffers. The next attempt reads the cells around those pins before it
  changes the flow.
- The same clock roots routed clean in the route stage, from the same
  placement less the ECO's cells, and kept their markers in the ECO stage
  after the wide rule was taken off. Why was not found. The markers' places are in
  the stage's report, and the next attempt is judged on the markers of
  the first pass of its route, not after twenty.
- The top's clock slew item has a cause now: one second-level buffer of
  the register tree drives u_status_unit.status_fail[0]_reg 141 um away
  (330.5 ps at SS at the route stage). The next attempt takes that
  register into the nearest leaf cluster.
