# grenaa-ecc: GLDPC decoder

A soft-decision decoder for a generalized LDPC code whose 32 components are
shortened RS(144,136) codes over GF(2^8), for an enterprise SSD controller. It
corrects one 2,304-symbol frame (a 2 KiB sector plus parity, each symbol with
a 4-bit read reliability) every 889 core cycles at 1.1 GHz, about 2.5 GB/s.
Four check processors decode the components, a symbol store keeps two frames
in 16 SRAM banks, and the top schedules the iterations and owns the ports.
The block is hardened in three levels (gldpc_decoder, check_proc placed four
times, symbol_store) in ASAP7.

![Top level after routing](doc/layout.png)

The design is **not signed off**, and no release tag is made. The figures
below come from the fifth `make signoff` from a fresh clone
(`runs/release_run_5.rst`), which ran every stage from the files of commit
97d70a1 (the clone of commit 213a99d was fast-forwarded to it before the
top's ECO stage, the only stage whose input changed). Its verdicts:

- check_proc: SIGNOFF PASS (setup +7.6 ps at SS, hold +4.7 ps at FF, both
  modes; IR drop 0.34%).
- symbol_store: SIGNOFF OPEN on slack (setup -7.1 ps at SS on 80
  endpoints, TNS -0.262 ns; output setup -6.9 ps; hold -2.7 ps at SS on 62
  inputs) and IR drop (1.13% against its 1.0% share), rows of
  `signoff/pending` after five and four attempts.
- gldpc_decoder: SIGNOFF FAIL. Setup +34.8 ps at SS and hold +2.9 ps at FF
  in both modes, clocks, electrical, DRC, equivalence, mutants and the
  rest pass; levels is open through the store; grid, routing, LVS and IR
  drop fail on one cell, a clock link of the store's copy that the ECO
  stage's copy balance took off and put back in the default orientation
  on a flipped row, where its rails shorted to the row's. Commit 80de5d6
  gives a link that is put back its orientation; the run does not include
  it. A trial of the top's ECO stage with it on a copy of the run's route
  stage gave the same ECO figures, and its sign-off passed grid, routing,
  LVS and IR drop (0.66%) with every other check but levels (and the
  record figures that a trial folder cannot give); no fresh-clone run
  has included it.
- check_proc_b: SIGNOFF PASS (101 cells added, 0 moved; equivalence,
  frozen table and goals pass).
- gldpc_decoder_b: SIGNOFF FAIL on the same cell of revision A's top
  (grid, routing, LVS, IR drop), levels open; setup +34.8 ps and hold
  +2.3 ps by the ECO's figures, 266 cells added, equivalence, frozen table
  and slack pass.

The project's checks on that run: the four-state simulation, the scan
shift of every chain of both revisions and the floorplan checks pass;
check_targets fails on u_cp0's copy,
whose port registers arrive +31.3 ps after the top's facing registers at
FF against 30 ps (the store's copy, which missed before, is at +21.3 ps);
flat timing fails on the store's own paths in both revisions (setup -3.3 ps
at bank_read_word[18], hold -1.4 ps at a scan input inside the store),
which read a few ps worse flat than in the store's run. The run took
5 h 15 min beside trials. The hold misses of the
top's inputs that earlier runs left (u_cp3's cmd_index, rd_valid into the
input stage) are gone: the ECO stage now buffers partition inputs and
registers behind input ports whose hold after its clock edits lies within
the errors that records measured (`runs/top_partition_input_hold.rst`).
Revision B's top, which missed setup by 105.8 ps at its new counters, now
places its new gates at their loads and takes their inputs from revision
A's repeaters (`runs/revision_b_eco.rst`). `make handoff REVISION=A` and `REVISION=B` built the hand-off
views of both revisions from the run's databases. After the run, revision
B's top names check_proc_b's run as its check processor's report (commit
67a8b09), so that its levels check is open on the store alone.
The RTL is frozen as of commit da2535e, with the changes listed in the
specification's RTL freeze section. Sign-off figures are in
`runs/signoff.csv`.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame, three iterations, sustained | 900 cycles | 889 | bench workload run |
| Iteration | 300 cycles | 296 | bench workload run |
| Landing, first read to last correction | 80 cycles | 72 | bench workload run |
| Setup at SS, check_proc | 0 ps | +7.6 (both modes), fifth release run (commit 97d70a1) | sign-off, `runs/release_run_5.rst` |
| Hold at FF, check_proc | 0 ps | +4.7 (both modes), fifth release run | sign-off, `runs/release_run_5.rst` |
| Setup at SS, symbol_store | 0 ps | -7.1 (80 endpoints, TNS -0.262 ns, both modes), output setup -6.9, fifth release run | sign-off, `runs/release_run_5.rst` |
| Hold, symbol_store | 0 ps | -2.7 at SS on 62 inputs, +1.2 at FF (both modes), fifth release run | sign-off, `runs/release_run_5.rst` |
| Setup at SS, gldpc_decoder | 0 ps | +34.8 (both modes), fifth release run; revision B +34.8 by its ECO's figure | sign-off, `runs/release_run_5.rst` |
| Hold at FF, gldpc_decoder | 0 ps | +2.9 (both modes), same run; revision B +2.3 by its ECO's figure | sign-off, `runs/release_run_5.rst` |
| Flat timing, functional | 0 ps | setup -3.3 SS and hold -1.4 FF (shift hold -1.4), both inside the store, fifth release run: FLAT TIMING FAIL | `scripts/flat_timing.tcl`, `runs/release_run_5.rst` |
| Static IR drop, per level's share | 1.0% partitions, 1.5% top | 0.34% check_proc, 1.13% symbol_store (fifth release run); top not measured there (its grid failed on one cell), 0.53% in the second release run | sign-off |
| Power on the workload at TT | | 23.2 mW check_proc, 133.4 mW symbol_store, 230.6 mW top with its partitions (fifth release run) | sign-off |
| Routing | clean | 0 violations at the partitions; one VDD-to-VSS short at the top's misoriented clock link (fifth release run) | sign-off |
| DRC | no error beyond a stock block's | 0 at every level (fifth release run) | sign-off |
| Scan shift, every chain | all shift | 12 chains, 16,012 flops at the top (16,052 in revision B), 2 at each partition, on the final netlists (fifth release run) | `scripts/sim_scan_shift` |
| SLVT share per level | 28% | 0% at every level | `scripts/check_targets.tcl` |
| Utilization at the floorplan | 52% / 46% | 52.0% / 46.0% | floorplan check |
| Channels between partitions | 12 um | 11.88 um | floorplan check |
| Layers | M6 / M7 | M6 partitions, nothing above M7 at the top | sign-off, targets check |
| Cells, all levels | about 119,000 | 123,345 placed (fifth release run) | `scripts/check_targets.tcl` |
| Die outline | L in a 2:1 box | 457.92 x 228.96 um, notch NE quarter, 78,634 um2 | `doc/plan.rst` |
| Coverage, lines and branches | 90% | 99.8% / 99.8% top, 100% / 100% partitions | CI |
| Mutants caught | 26 of 30 all, 14 of 20 control | 26 of 30, 18 of 20 | CI |

Open items, with their figures: the store's setup, hold and IR drop (rows
of `signoff/pending`, five and four attempts, each with its record), which
keep both tops open on levels; the top's misoriented clock link (grid,
routing, LVS and IR drop at gldpc_decoder and gldpc_decoder_b), fixed in
the flow at commit 80de5d6 and not yet rebuilt from a fresh clone; u_cp0's
copy in check_targets (+31.3 ps at FF; a row of `signoff/pending` after
four attempts); flat timing inside the store; and the release tag, which
waits for all of these.

Revision B changes two levels by ECOs on revision A's finished databases
(specification, section Revision B). The symbol store is the same in both
revisions, so its revision A build and sign-off run stand for revision B
too. The ECOs' figures are in `runs/revision_b_eco.rst` and `runs/release_run_5.rst`.

## Using it

The test command, which CI runs on a clean checkout:

    bash .ci/run

It needs the tools of the machine it runs on (Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, ORFS's ASAP7 platform
in `$FLOW_HOME`) and the project's sign-off command `signoff`, which judges
every level. Only `SIGNOFF PASS` is a sign-off. CI runs the model's tests,
the bench, coverage and mutants, the four-state simulation, check_proc
through placement with the floorplan and scan checks, and an early sign-off
run of every level. Other targets:

| Command | What it does |
|---|---|
| `make check_proc.place` | one level through one stage (stages: synth, floorplan, pdn, global_place, place, cts, route, eco, finish, views) |
| `make gldpc_decoder` | a level through GDS |
| `make model` | the Murphi models of the store's ordering rules (needs the Debian package rumur) |
| `make revb_rtl` | revision B's RTL and bench, the patches in `eco/` applied to a copy in `build/revb/src` |
| `make check_proc_b`, `make gldpc_decoder_b` | revision B's ECO on revision A's finished database of that level, to GDS in `build/check_proc_b` and `build/gldpc_decoder_b` (the check processor's views too) |
| `make signoff` | every level of revision A from a clean checkout to GDS and its views, revision B's two ECOs, `signoff run` on all five configurations and the project's own checks on both revisions; about 4 h 15 min on a 15-core machine, most of it the partitions (1 h 11 min side by side) and the top's route and ECO stages (47 and 44 minutes, `runs/release_run_2.rst`) |
| `make handoff`, `make handoff REVISION=B` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and stand-alone SDCs of every level into `build/handoff/A` or `B` |
| `python3 model/gen_cases.py` | the testbench cases in `tests/cases/`, from the reference model |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `sim/` | the SRAM macro's simulation model |
| `model/` | the reference model, its self-test, the case generator and the Murphi models |
| `tests/cases/` | generated testbench cases and the bad inputs of the project's own checks |
| `constraints/` | SDC per level and mode |
| `flow/`, `Makefile` | Yosys and OpenROAD scripts, one per stage |
| `designs/`, `signoff/` | sign-off configuration per level, the locked limits and the open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review, ordering model |
| `runs/` | the table of runs and a record of each run that decided something |
