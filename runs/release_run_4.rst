Release 1.0, fourth run: make signoff from a fresh clone, stopped
=================================================================

``make signoff`` started at 14:54 UTC in a fresh clone of commit db2b36f
(record Top: clock gates placed before the tree). A trial's stop signal,
meant for a trial's ECO stage, also matched the run's top ECO stage, which
had started seconds before (17:38). The run went on into revision B's make,
whose prerequisite started the top's ECO again, and the run was then
stopped, since its top sign-off had started on a top without its views. No
figure of the top comes from this run, and no release tag comes from it.
Two trials ran beside it for most of its time, so its stage times are
longer than a run of its own would give.

Stage times (``build/signoff.times`` and the stages' runtime reports)::

    14:54:36  start; check_proc and symbol_store side by side
    15:14:23  check_proc built (route 654 s, ECO 258 s)
    16:08:21  symbol_store built (route 2,690 s, ECO 1,112 s); the top starts
    16:31:51  check_proc signed off
    17:11:38  symbol_store's sign-off run ends
    17:38:12  the top's route ends (3,471 s); its ECO stage is stopped

Partitions
----------

Both partitions came out as in the second and third runs:

- check_proc: SIGNOFF PASS, setup +7.6 ps at SS, hold +4.7 ps at FF, power
  23.2 mW.
- symbol_store: setup -36.7 ps at SS (139 of 10,954 endpoints, TNS
  -0.763 ns, fix_data[69]), output setup -2.4 ps at lane_data[248], hold
  -4.4 ps at SS on 76 inputs (fix_word[33]), and static drop 1.05% on VDD
  and 1.11% on VSS against 1.0%, the rows of ``signoff/pending``.

The top
-------

The top of this commit is the one of record Top: clock gates placed before
the tree, which ran the same stages from the same inputs at the same
thread counts beside this run: sign-off fails on hold (-3.3 ps at FF, three
of u_cp3's command_index inputs), flat timing on hold (-4.5 ps) and
check_targets on the store's copy (+32.6 ps at SS).
