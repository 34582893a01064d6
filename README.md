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
below come from the eighth `make signoff` (`runs/release_run_8.rst`). It
started in a fresh clone of commit 5be3d11, fast-forwarded while the
partitions were routed to commit cb92302, which changes only the top's
SDCs; the store was signed off again from commit cf03d68 and both tops
from commit 1992104, whose `signoff/pending` rows match the run. Slack in
ps at SS / TT / FF, the same in both modes except the tops' setup in shift
mode (+5,494.3 at SS):

| Level | Verdict | Setup | Hold | Slew at SS, worst (limit 320 ps) |
|---|---|---|---|---|
| check_proc | SIGNOFF PASS | +7.5 / +27.4 / +38.1 | +8.5 / +12.0 / +4.9 | 207.4 ps |
| symbol_store | SIGNOFF OPEN: slack | -9.9 / +17.0 / +28.4 | +4.3 / +10.2 / +3.9 | 217.7 ps |
| gldpc_decoder | SIGNOFF OPEN: electrical, levels (the store) | +29.3 / +146.8 / +190.7 | +5.9 / +2.8 / +0.1 | 411.6 ps |
| check_proc_b | SIGNOFF PASS | +8.0 / +27.8 / +38.3 | +8.3 / +12.1 / +4.9 | 223.2 ps |
| gldpc_decoder_b | SIGNOFF OPEN: slack, electrical, levels | +28.6 / +146.5 / +190.2 | +8.5 / +6.1 / -0.1 | 412.0 ps |

- check_proc passes every check (IR drop 0.35%, 23.2 mW).
- symbol_store misses setup at SS by 9.9 ps at its port inputs
  (fix_data[71] into u_arbiter.fix_data_pin[71]_reg, 50 of 10,954
  endpoints); its outputs meet setup by +1.3 ps at SS and hold by
  +19.9 ps at FF. Its IR drop is 0.44% on VDD and 0.54% on VSS against its
  1.0% share. Every other check passes.
- gldpc_decoder meets setup and hold; its slew misses at the copies' clock
  buffers (u_cp3_clock_buffer/A 411.6 ps, u_cp2 401.0 ps, u_cp1 331.0 ps),
  whose nets the clock tree stage fed from the macro branch. Grid,
  routing, LVS, IR drop (0.67%), DRC, equivalence, mutants and the rest
  pass; its levels check is open through the store.
- gldpc_decoder_b misses hold at FF by 0.1 ps from scan_in[6] into
  u_cp3/scan_in[0], which revision A holds by +0.1 ps, and has revision
  A's slew misses.

The project's checks on that run: the four-state simulation, the scan
shift of every chain of both revisions and the floorplan checks pass.
Flat timing fails on hold at FF by 1.3 ps (0.9 ps in revision B) at
u_cp3/command_index[0]_reg, from the top's cmd_index[0]_reg; its setup
passes (+6.0 ps). check_targets fails on every copy's port register
offset at FF, from +30.1 ps (u_store) to +47.7 ps (u_cp3) against 30 ps.
All are rows of `signoff/pending`. The run took 3 h 28 min. Hand-off
views of both revisions were built from it (`make handoff`,
`make handoff REVISION=B`). No ECO script or patch in the tree lies
outside the build: the ECO stage, revision B's scripts and the patches in
`eco/` all run in `make signoff`. The RTL is frozen as of commit da2535e,
with the changes listed in the specification's RTL freeze section.
Sign-off figures are in `runs/signoff.csv`.

### Estimates on the register file's typical view

The kit has a typical view of the register file only, which the flow and
sign-off read at every corner. Its arcs and its setup and hold checks are
derated by 1.10 in every SDC, but the figures below rest on that view and
are estimates. Worst slack in ps of the paths that start or end at a
register file, functional mode, eighth release run:

| Level | From a register file, setup SS / hold FF | To a register file, setup SS / hold FF |
|---|---|---|
| check_proc (2 register files) | +533.7 / +183.7 | +466.6 / +4.9 |
| symbol_store (16) | +543.2 / +148.7 | +10.5 / +5.1 |
| gldpc_decoder, flat (24) | +533.4 / +148.1 | +10.5 / +3.2 |

Shift mode gives the same hold figures and several ns more setup.
`scripts/register_file_slack.tcl` gives the partitions' figures at SS and
FF, and `scripts/flat_timing.tcl` the top's. The register files, the only
macros of the partitions, draw 15.3 mW of each check processor's 23.2 mW
and 122.4 mW of the store's 133.4 mW in sign-off's power run, so every
power and IR drop figure in this README is an estimate too.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame, three iterations, sustained | 900 cycles | 889 | bench workload run |
| Iteration | 300 cycles | 296 | bench workload run |
| Landing, first read to last correction | 80 cycles | 72 | bench workload run |
| Setup at SS, check_proc | 0 ps | +7.5 (both modes), eighth release run (commit cb92302) | sign-off, `runs/release_run_8.rst` |
| Hold at FF, check_proc | 0 ps | +4.9 (both modes, at a register file's write input: estimate), eighth release run | sign-off, `runs/release_run_8.rst` |
| Setup at SS, symbol_store | 0 ps | -9.9 at its port inputs (50 endpoints, 269.5 ps in all), +10.5 at register-file inputs (estimate), output setup +1.3, eighth release run | sign-off, `runs/release_run_8.rst` |
| Hold, symbol_store | 0 ps | +4.3 at SS, +3.9 at FF, output hold +19.9 at FF (both modes), eighth release run | sign-off, `runs/release_run_8.rst` |
| Setup at SS, gldpc_decoder | 0 ps | +29.3 (func), eighth release run; revision B +28.6 | sign-off, `runs/release_run_8.rst` |
| Hold at FF, gldpc_decoder | 0 ps | +0.1 (both modes), same run; revision B -0.1 (1 endpoint, scan_in[6] into u_cp3) | sign-off, `runs/release_run_8.rst` |
| Flat timing, functional | 0 ps | setup +6.0 SS, hold -1.3 FF at u_cp3/command_index[0]_reg from the top (shift hold -1.3; revision B -0.9), eighth release run: FLAT TIMING FAIL | `scripts/flat_timing.tcl`, `runs/release_run_8.rst` |
| Static IR drop, per level's share (estimates) | 1.0% partitions, 1.5% top | 0.35% check_proc, 0.44% VDD and 0.54% VSS symbol_store, 0.67% top (eighth release run) | sign-off |
| Power on the workload at TT (estimates) | | 23.2 mW check_proc, 133.4 mW symbol_store, 230.6 mW top with its partitions (eighth release run) | sign-off |
| Routing | clean | 0 violations at every level (eighth release run) | sign-off |
| DRC | no error beyond a stock block's | 0 at every level (eighth release run) | sign-off |
| Scan shift, every chain | all shift | 12 chains, 16,012 flops at the top (16,052 in revision B), 2 at each partition, on the final netlists (eighth release run) | `scripts/sim_scan_shift` |
| SLVT share per level | 28% | 0% check_proc, 1.5% symbol_store, 0.1% top (eighth release run) | `scripts/check_targets.tcl` |
| Utilization at the floorplan | 52% / 46% | 52.0% / 46.0% | floorplan check |
| Channels between partitions | 12 um | 11.88 um | floorplan check |
| Layers | M6 / M7 | M6 partitions, nothing above M7 at the top | sign-off, targets check |
| Cells, all levels | about 119,000 | 122,671 placed (eighth release run) | `scripts/check_targets.tcl` |
| Die outline | L in a 2:1 box | 457.92 x 228.96 um, notch NE quarter, 78,634 um2 | `doc/plan.rst` |
| Coverage, lines and branches | 90% | 99.8% / 99.8% top, 100% / 100% partitions | CI |
| Mutants caught | 26 of 30 all, 14 of 20 control | 26 of 30, 18 of 20 | CI |

Open items, with their figures, each a row of `signoff/pending`: the
store's setup at its port inputs (-9.9 ps), which keeps both tops open on
levels; the tops' slew at the copies' clock buffers (411.6 ps); revision
B's hold at FF (-0.1 ps on one input); flat timing's hold (-1.3 ps); the
copies' port register offsets in check_targets (up to +47.7 ps against
30 ps); and the release tag, which waits for all of these. The register
files' figures rest on a typical view and stay estimates until the kit has
slow and fast views of them.

Revision B changes two levels by ECOs on revision A's finished databases
(specification, section Revision B). The symbol store is the same in both
revisions, so its revision A build and sign-off run stand for revision B
too. The ECOs' figures are in `runs/revision_b_eco.rst` and `runs/release_run_8.rst`.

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
| `make signoff` | every level of revision A from a clean checkout to GDS and its views, revision B's two ECOs, `signoff run` on all five configurations and the project's own checks on both revisions; about 3 h 30 min on a 15-core machine (the eighth run took 3 h 28 min), most of it the store (66 minutes), the top's route and ECO stages (33 and 39 minutes) and the sign-off runs (`runs/release_run_8.rst`) |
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
