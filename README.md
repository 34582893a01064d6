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

The design is **not signed off**, and no release tag is made. The top is
now placed at one thread, which repeats, and its placement times the clock
gates as the tree leaves them (commit db2b36f,
`runs/top_gate_placement.rst`): on that commit the top's sign-off passes
setup, clock and port skew, routing, LVS, DRC and IR drop, and misses hold
by 3.3 ps at three of u_cp3's inputs; flat timing misses hold by 4.5 ps
there, and check_targets finds the store's copy +32.6 ps from the top's
facing registers against 30 ps. The ECO stage's copy balance now times
each link removal again, which brought the copy to +27.3 ps and hold to
-2.5 ps in the stage's own routed figures (`runs/top_eco_second_pass.rst`;
no sign-off, flat timing or check_targets has run on that result); a
second ECO pass did not help and is off. These misses, each after three
attempts, are rows of `signoff/pending`. A fourth `make signoff` on commit
db2b36f was stopped in the top's ECO stage (`runs/release_run_4.rst`); its
partitions came out as below. Revision B's top ECO now times revision A's
nets on their extracted wires and adds 278 cells (was 372), but misses
setup by 105.8 ps at its new counters on that top
(`runs/revision_b_eco.rst`). The table's figures are those of the second
run, whose top closed on a placement that did not repeat. The second `make signoff` from a fresh
clone, meant as release 1.0, ran on commits 4ee75c6 to dc9047e, whose
partitions build as this commit's do (the fourth run's came out the same),
while the top's flow has changed since (`runs/release_run_2.rst`;
it was stopped twice in the top's ECO stage for a fix and started again in
its clone, and the top's ECO stage ran a third time for its hold). Its
figures are the ones below. check_proc is signed off (SIGNOFF PASS, setup
+7.6 ps at SS, hold +4.7 ps at FF). The symbol store stays open on input
setup (-36.7 ps at SS, 139 endpoints), input hold at SS (-4.4 ps) and its
IR-drop share (1.11%), each after the attempts listed in `signoff/pending`.
The top passes every check of its own (setup +3.8 ps, hold +3.8 ps in
both modes, clock and signal slew, routing, LVS, DRC, IR drop 0.53%,
equivalence, mutants) and is open on levels, through the store; its whole
run still failed slack on the pending row of the hold miss that this ECO
stage removed, and slack passed in a run of its own once the row was
gone. check_targets finds the partition copies' port registers up to
38.0 ps after the top's facing registers, against 30 ps. Revision B's check_proc
ECO is signed off in that run (SIGNOFF PASS, 98 cells added, 0 moved).
Flat timing, the scan shift of every chain and the four-state simulation
pass on revision A, and `make handoff REVISION=A` builds its hand-off
views.
The top's revision B ECO is in `runs/release_run_2.rst`: its first make
failed sign-off on equivalence (2 registers, the test-mode reset bypass,
now fixed in the patch script), the frozen clock tree, port buffers and
timing; its second make, with those fixes, fell back to a full route that
stayed at 307 markers beside the output stage's gated clock roots, which
the script now takes off their double-spacing rule (not yet run). It has
no passing run. No release tag comes from this run.
Without its stops the whole target takes about 4 h 15 min on this machine.
The RTL is frozen as of commit da2535e, with the changes listed in the
specification's RTL freeze section. Sign-off figures are in
`runs/signoff.csv`.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame, three iterations, sustained | 900 cycles | 889 | bench workload run |
| Iteration | 300 cycles | 296 | bench workload run |
| Landing, first read to last correction | 80 cycles | 72 | bench workload run |
| Setup at SS, check_proc | 0 ps | +7.6 (both modes), second release run (commit 776d036) | sign-off, `runs/release_run_2.rst` |
| Hold at FF, check_proc | 0 ps | +4.7 (both modes), second release run | sign-off |
| Setup at SS, symbol_store | 0 ps | -36.7 (139 endpoints, TNS -0.763 ns, both modes), second release run | sign-off, `runs/release_run_2.rst` |
| Hold, symbol_store | 0 ps | -4.4 at SS on 76 inputs (both modes), second release run | sign-off, `runs/release_run_2.rst` |
| Setup at SS, gldpc_decoder | 0 ps | +3.8 (both modes), second release run, top's ECO stage of commit dc9047e | sign-off, `runs/release_run_2.rst` |
| Hold at FF, gldpc_decoder | 0 ps | +3.8 (both modes), same run | sign-off, `runs/release_run_2.rst` |
| Flat timing, functional | 0 ps | setup +3.9 SS, hold +2.1 FF (shift hold +2.1), second release run after the top's third ECO stage: FLAT TIMING PASS | `scripts/flat_timing.tcl`, `runs/release_run_2.rst` |
| Static IR drop, per level's share | 1.0% partitions, 1.5% top | 0.34% check_proc, 1.11% symbol_store, 0.53% top (second release run) | sign-off |
| Power on the workload at TT | | 23.2 mW check_proc, 133.5 mW symbol_store, 230.6 mW top with its partitions (second release run) | sign-off |
| Routing | clean | 0 violations at every level (second release run) | sign-off |
| DRC | no error beyond a stock block's | 0 at every level | sign-off |
| Scan shift, every chain | all shift | 12 chains, 16,012 flops at the top, 2 at each partition, on the final netlists (second release run) | `scripts/sim_scan_shift` |
| SLVT share per level | 28% | 0% at every level | `scripts/check_targets.tcl` |
| Utilization at the floorplan | 52% / 46% | 52.0% / 46.0% | floorplan check |
| Channels between partitions | 12 um | 11.88 um | floorplan check |
| Layers | M6 / M7 | M6 partitions, nothing above M7 at the top | sign-off, targets check |
| Cells, all levels | about 119,000 | 124,073 placed (second release run) | sign-off's placed cells |
| Die outline | L in a 2:1 box | 457.92 x 228.96 um, notch NE quarter, 78,634 um2 | `doc/plan.rst` |
| Coverage, lines and branches | 90% | 99.8% / 99.8% top, 100% / 100% partitions | CI |
| Mutants caught | 26 of 30 all, 14 of 20 control | 26 of 30, 18 of 20 | CI |

Open items stand in `signoff/pending` with their figures. The main ones:
the store's input setup and hold (its port register groups spread about
33 ps at SS, five attempts each with its record) and its drop at the
banks' clock delay chains (four attempts), which keep the top open on
levels; the top's hold at u_cp3's command_index inputs (-3.3 ps at FF on
commit db2b36f, -2.5 ps by the ECO stage's own figure with the timed link
removal); the store's copy in check_targets (+32.6 ps on commit db2b36f,
+27.3 ps by the ECO stage's figure since, against 30 ps); revision B's top
(setup -105.8 ps at its new counters on the top of commit db2b36f, no
sign-off run); the hand-off views of revision B; a `make signoff` of the
current commit from a fresh clone; and a release tag.

Revision B changes two levels by ECOs on revision A's finished databases
(specification, section Revision B). The symbol store is the same in both
revisions, so its revision A build and sign-off run stand for revision B
too. The ECOs' figures are in `runs/revision_b_eco.rst` and `runs/release_run_2.rst`.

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
