Top: a second ECO pass
======================

On the top of commit db2b36f (record Top: clock gates placed before the
tree) sign-off missed hold by 3.3 ps at u_cp3's command_index inputs and
check_targets found the store's copy +32.6 ps after the top's facing
registers at SS. Both go back to the ECO stage's copy balance (FLW-0106),
which judges each copy's clock chain on the extracted routes, takes links
off, and takes the gain of a link as its own delay.

Cause
-----

When a link goes, its load (the next link, or the partition's clock pin of
up to 18.9 fF) moves to the driver ahead of it, whose delay then grows.
The step read the store's copy at +31.6 ps, took off a link of 42.7 ps and
expected -11.1 ps; the routed top gave +32.6 ps. The hold repair that
follows saw the copies' clocks as early as that estimate, so it left
u_cp3's inputs short.

Changes
-------

- The copy balance takes a link off, times the copy again (the changed net
  counts as a lumped load, with the clock pin's capacitance on the driver
  ahead), and puts the link back where the removal does not pay. The same
  top then read the store's copy at +14.2 ps after one link (-17.4 ps)
  instead of -11.1 ps after one (-42.7 ps).
- At the end of the stage the copies are judged again on the extracted
  routes (FLW-0115). Where setup or hold is below zero, or a copy lies more
  than ``eco_copy_offset_limit_ps`` (25 ps) from the facing registers, the
  top (``eco_passes 2``) runs a second pass from the first pass's database
  and extracted wires, in a new session (exit code 3, as revision B's
  route). Cells that the second pass adds carry ``p2_`` in their names.
  The partitions keep one pass.

Run
---

The top's ECO stage ran on commit db2b36f's route stage (the trial of
record Top: clock gates placed before the tree) with these changes, at 12
threads, then the finish and views stages, flat timing, check_targets and
sign-off.

First pass::

    [INFO FLW-0106] copies' port registers against the facing registers (2356, 414.5 ps at SS, 209.0 ps at FF):
      u_cp0 +22.5/+32.4 ps, links -25.3, then about -2.8/+20.0 ps; u_cp1 +12.8/+3.7 ps, links -17.2, then about
      -4.4/-4.9 ps; u_cp2 +16.0/+6.4 ps, links -17.2, then about -1.3/-2.1 ps; u_cp3 +15.7/+21.2 ps, links -17.2,
      then about -1.5/+12.6 ps; u_store +31.6/+12.5 ps, links -17.4, then about +14.2/+3.8 ps
    [INFO FLW-0115] copies' port registers on the extracted routes, SS/FF: u_cp0 +5.0/+26.4 ps; u_cp1 +8.6/+2.4 ps;
      u_cp2 +7.4/+3.8 ps; u_cp3 +4.9/+17.4 ps; u_store +27.3/+13.5 ps
    [WARNING FLW-0113] after ECO pass 1: hold -2.5 ps at FF; u_cp0's port registers +5.0/+26.4 ps from the facing
      registers; u_store's port registers +27.3/+13.5 ps from the facing registers; pass 2 follows

The routed offsets still lie above the timed ones (the store's by 13 ps),
since the lumped net has no wire; they are within check_targets' 30 ps.

The balance step of eco.tcl (FLW-0098) and the copy balance pull the
copies' chains toward different targets (the clock's mean register arrival
less the partition's insertion delay, against the facing registers), so
the second pass's FLW-0098 added a link to u_cp0, u_cp2 and u_cp3 and its
copy balance took one off each again. This churn is left as it is.

Second pass::

    [INFO FLW-0115] copies' port registers on the extracted routes, SS/FF: u_cp0 +5.6/+26.8 ps; u_cp1 +10.0/+3.4 ps;
      u_cp2 +6.5/+3.7 ps; u_cp3 +6.3/+18.4 ps; u_store +33.5/+17.8 ps
    [WARNING FLW-0114] after ECO pass 2 of 2: hold -2.3 ps at FF; u_cp0's port registers +5.6/+26.8 ps from the
      facing registers; u_store's port registers +33.5/+17.8 ps from the facing registers

The second pass's copy balance kept the store's chain (+27.3 ps, and a
removal that would not pay), and its full detailed route moved the copy to
+33.5 ps. check_targets on its result: ``TARGETS FAIL: u_store port registers
at SS are +33.3 ps from the top's``. Flat timing: func setup +3.9 ps, hold
-3.8 ps at FF in both modes, at u_cp3's command_index[0] and [1] from the
top's cmd_index registers.

=====================================  ==============  ==============  ==============
Figure                                 Commit db2b36f  Timed removal,  Second pass
                                                       one pass
=====================================  ==============  ==============  ==============
ECO setup WNS at SS                    +11.2 ps        +14.2 ps        +41.7 ps    
ECO hold WNS at FF                     -3.3 ps         -2.5 ps         -2.3 ps
Store's copy at SS, routed             +32.6 ps        +27.3 ps        +33.5 ps
u_cp0's copy at FF, routed             +27.3 ps        +26.4 ps        +26.8 ps
check_targets                          FAIL (+32.6)    not run         FAIL (+33.3)
Flat timing, hold at FF                -4.5 ps         not run         -3.8 ps
ECO stage time                         43 min          50 min          +40 min
=====================================  ==============  ==============  ==============

The routed copy offsets of the first pass are the stage's own FLW-0115
figures; on the second pass's result they lay within 0.2 ps of
check_targets'. The first pass with the timed removal is the best of the
three; flat timing, check_targets and sign-off were not run on it.

Decision
--------

The timed removal stays. The second pass made the store's copy worse and
left the hold miss, at 40 minutes more, so the top keeps one pass
(``eco_passes 1``); the mechanism stays for a level that gains from it.

What stays
----------

The hold miss at u_cp3's command_index inputs outlives both passes: the
stage's hold repair, with its 5 ps margin on the extracted routes, leaves
these partition inputs at -2.3 to -2.5 ps, and why it does not buffer them
has not been read. It stays in ``signoff/pending``.
