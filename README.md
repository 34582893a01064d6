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
below come from the tenth `make signoff` (`runs/release_run_10.rst`). It
started in a fresh clone of commit 659e6d1 with an empty HOME; the clone
was fast-forwarded to commit c48a019, which changes only
`signoff/pending`, before the top was signed off. Slack in ps at SS / TT /
FF, the same in both modes except the tops' setup in shift mode
(+5,567.1 at SS, revision B +5,568.7):

| Level | Verdict | Setup | Hold | Slew at SS, worst (limit 320 ps) |
|---|---|---|---|---|
| check_proc | SIGNOFF PASS | +5.5 / +27.0 / +37.2 | +5.9 / +11.0 / +2.0 | 207.9 ps |
| symbol_store | SIGNOFF OPEN: slack | -5.9 / +20.9 / +27.5 | +4.2 / +8.0 / +2.2 | 225.9 ps |
| gldpc_decoder | SIGNOFF OPEN: levels (the store) | +23.9 / +139.4 / +186.8 | +4.4 / +3.6 / +3.2 | 218.5 ps |
| check_proc_b | SIGNOFF PASS | +5.1 / +26.7 / +37.2 | +6.0 / +11.0 / +2.1 | 211.8 ps |
| gldpc_decoder_b | SIGNOFF OPEN: slack, levels | +23.2 / +138.7 / +186.3 | +6.3 / +5.2 / -0.04 | 235.8 ps |

- check_proc passes every check (IR drop 0.36% on VDD, 0.34% on VSS,
  23.2 mW).
- symbol_store misses setup at SS by 5.9 ps at its port inputs
  (fix_bank[31] into u_arbiter.fix_bank_pin[31]_reg, 22 of 10,954
  endpoints, 100.9 ps in all); its outputs meet setup by +4.8 ps at SS and
  hold by +12.0 ps at FF. Its IR drop is 0.43% on VDD and 0.53% on VSS
  against its 1.0% share. Every other check passes.
- gldpc_decoder meets setup and hold at every corner in both modes; slew,
  grid, routing, LVS, IR drop (0.76% on VDD, 0.73% on VSS), DRC,
  equivalence, mutants and the rest pass. Its levels check is open
  through the store.
- gldpc_decoder_b misses hold at FF by 0.04 ps on one scan hop
  (read_data[5]_reg into u_status_unit.u_fails.upper_increment[22]_reg),
  whose capturing leaf of the frozen clock tree carries 41 clock pins
  against 20 in revision A; its levels check is open through the store.
  Its ECO takes 296 of its 300 cells.

The project's checks on that run: the SDCs' clock uncertainty check, the
four-state simulation, the scan shift of every chain of both revisions,
the floorplan checks and check_targets pass (122,272 cells; every copy's
port registers within +15.4 ps of the facing registers at SS and FF).
Flat timing passes for revision A (setup +5.2 ps at SS, hold +0.1 ps at
FF, across a partition boundary) and fails for revision B on hold at FF
by 0.04 ps, on the scan hop above (+0.4 ps across the boundaries). The
misses are rows of `signoff/pending`. The run took 3 h 39 min. The
hand-off views of both revisions come from it (`make handoff`, `make
handoff REVISION=B`). No ECO script or patch in the tree lies outside the
build: the ECO stage, revision B's scripts and the patches in `eco/` all
run in `make signoff`. The RTL is frozen as of commit da2535e, with the
changes listed in the specification's RTL freeze section. Sign-off
figures are in `runs/signoff.csv`.

Sign-off's sdc check does not report a set_clock_uncertainty that gives
pins -setup or -hold alone, although such a line takes the clock's
uncertainty off the other check at those pins; `scripts/check_uncertainty.py`
stands in for that case, in CI and in `make signoff`.

### Estimates on the register file's typical view

The kit has a typical view of the register file only, which the flow and
sign-off read at every corner. Its arcs and its setup and hold checks are
derated by 1.10 in every SDC, but the figures below rest on that view and
are estimates. Worst slack in ps of the paths that start or end at a
register file, functional mode, tenth release run:

| Level | From a register file, setup SS / hold FF | To a register file, setup SS / hold FF |
|---|---|---|
| check_proc (2 register files) | +531.6 / +178.6 | +420.4 / +2.0 |
| symbol_store (16) | +540.7 / +149.4 | +5.0 / +4.3 |
| gldpc_decoder, flat (24) | +531.6 / +147.0 | +5.2 / +2.1 |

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
| Landing, first read to last correction | 80 cycles | 72 (68 to 72 over the case runs, each of which the bench holds to 66 to 80) | bench workload run |
| Setup at SS, check_proc | 0 ps | +5.5 (both modes), tenth release run (commit 659e6d1) | sign-off, `runs/release_run_10.rst` |
| Hold at FF, check_proc | 0 ps | +2.0 (both modes, at a register file's write input: estimate), tenth release run | sign-off, `runs/release_run_10.rst` |
| Setup at SS, symbol_store | 0 ps | -5.9 at its port inputs (22 endpoints, 100.9 ps in all), +5.0 at register-file inputs (estimate), output setup +4.8, tenth release run | sign-off, `runs/release_run_10.rst` |
| Hold, symbol_store | 0 ps | +4.2 at SS, +2.2 at FF, output hold +12.0 at FF (both modes), tenth release run | sign-off, `runs/release_run_10.rst` |
| Setup at SS, gldpc_decoder | 0 ps | +23.9 (func), tenth release run; revision B +23.2 | sign-off, `runs/release_run_10.rst` |
| Hold, gldpc_decoder | 0 ps | +4.4 at SS, +3.2 at FF (both modes), same run; revision B +6.3 at SS, -0.04 at FF (1 endpoint, a scan hop into the status unit) | sign-off, `runs/release_run_10.rst` |
| Flat timing, functional | 0 ps | setup +5.2 SS, hold +0.1 FF (across a partition boundary; shift hold +0.1), tenth release run: FLAT TIMING PASS; revision B hold -0.04 FF at the scan hop read_data[5]_reg into the status unit (+0.4 across the boundaries): FLAT TIMING FAIL | `scripts/flat_timing.tcl`, `runs/release_run_10.rst` |
| Static IR drop, per level's share (estimates) | 1.0% partitions, 1.5% top | 0.36% check_proc, 0.43% VDD and 0.53% VSS symbol_store, 0.76% VDD and 0.73% VSS top (tenth release run) | sign-off |
| Power on the workload at TT (estimates) | | 23.2 mW check_proc, 133.4 mW symbol_store, 230.4 mW top with its partitions (tenth release run) | sign-off |
| Routing | clean | 0 violations at every level (tenth release run) | sign-off |
| DRC | no error beyond a stock block's | 0 at every level (tenth release run) | sign-off |
| Scan shift, every chain | all shift | 12 chains, 16,012 flops at the top (16,052 in revision B), 2 at each partition, on the final netlists (tenth release run) | `scripts/sim_scan_shift` |
| SLVT share per level | 28% | 0% check_proc, 1.3% symbol_store, 0.0% top (tenth release run) | `scripts/check_targets.tcl` |
| Utilization at the floorplan | 52% / 46% | 52.0% / 46.0% | floorplan check |
| Channels between partitions | 12 um | 11.88 um | floorplan check |
| Layers | M6 / M7 | M6 partitions, nothing above M7 at the top | sign-off, targets check |
| Cells, all levels | about 119,000 | 122,272 placed (tenth release run) | `scripts/check_targets.tcl` |
| Die outline | L in a 2:1 box | 457.92 x 228.96 um, notch NE quarter, 78,634 um2 | `doc/plan.rst` |
| Coverage, lines and branches | 90% | 99.8% / 99.8% top, 100% / 100% partitions | CI |
| Mutants caught | 26 of 30 all, 14 of 20 control | 26 of 30, 18 of 20 | CI |

Open items, with their figures, each a row of `signoff/pending`: the
store's setup at its port inputs (-5.9 ps), which keeps both tops open on
levels; revision B's hold at FF on one scan hop into the status unit
(-0.04 ps), which revision B's flat timing reads too; and the release tag,
which waits for all of these. The register
files' figures rest on a typical view and stay estimates until the kit has
slow and fast views of them.

Revision B changes two levels by ECOs on revision A's finished databases
(specification, section Revision B). The symbol store is the same in both
revisions, so its revision A build and sign-off run stand for revision B
too. The ECOs' figures are in `runs/revision_b_eco.rst` and `runs/release_run_10.rst`.

## Using it

The test command, which CI runs on a clean checkout:

    bash .ci/run

It needs the tools of the machine it runs on (Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, ORFS's ASAP7 platform
in `$FLOW_HOME`) and the project's sign-off command `signoff`, which judges
every level. Only `SIGNOFF PASS` is a sign-off. CI runs the model's tests,
the bench, coverage and mutants, the SDCs' clock uncertainty check, the
four-state simulation, check_proc
through placement with the floorplan and scan checks, and an early sign-off
run of every level. Other targets:

| Command | What it does |
|---|---|
| `make check_proc.place` | one level through one stage (stages: synth, floorplan, pdn, global_place, place, cts, route, eco, finish, views) |
| `make gldpc_decoder` | a level through GDS |
| `make model` | the Murphi models of the store's ordering rules (needs the Debian package rumur) |
| `make revb_rtl` | revision B's RTL and bench, the patches in `eco/` applied to a copy in `build/revb/src` |
| `make check_proc_b`, `make gldpc_decoder_b` | revision B's ECO on revision A's finished database of that level, to GDS in `build/check_proc_b` and `build/gldpc_decoder_b` (the check processor's views too) |
| `make signoff` | every level of revision A from a clean checkout to GDS and its views, revision B's two ECOs, `signoff run` on all five configurations and the project's own checks on both revisions; about 3 h 40 min on a 15-core machine (the tenth run took 3 h 39 min), most of it the store (70 minutes), the top's route and ECO stages (32 and 36 minutes) and the sign-off runs (`runs/release_run_10.rst`) |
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
