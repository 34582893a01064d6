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
below come from the sixth `make signoff` (`runs/release_run_6.rst`). It
started in a fresh clone of commit 5a7109b, stopped at the store's route
gate, and ran again in that clone fast-forwarded to commit 57e53ec, whose
files every stage after the partitions' clock trees ran from. Its verdicts:

- check_proc: SIGNOFF PASS (setup +7.7 ps at SS, hold +5.1 ps at FF, both
  modes; IR drop 0.35%). Its worst hold is at a register file's write
  input, so it is an estimate (see below).
- symbol_store: SIGNOFF OPEN on slack (setup -89.7 ps at SS on 361
  endpoints at its port inputs, -0.8 ps at FF; output hold -1.0 ps at FF)
  and IR drop (1.07% against its 1.0% share), rows of `signoff/pending`.
- gldpc_decoder: SIGNOFF FAIL on slack (setup -6.1 ps at SS from
  m_axis_tready on 2 endpoints, hold -5.3 ps at FF at u_store/drn_ready)
  and electrical (slew 345 ps against 320 ps on 2 pins); levels open
  through the store. Grid, routing, LVS, IR drop (0.61%), DRC,
  equivalence, mutants and the rest pass.
- check_proc_b: SIGNOFF PASS (setup +7.6 ps, hold +5.1 ps).
- gldpc_decoder_b: SIGNOFF FAIL on slack (setup -2.1 ps at SS from
  m_axis_tready on 1 endpoint, hold -4.4 ps at FF at u_store/drn_ready)
  and electrical (the same two pins, 342 ps), levels open through the
  store; its ECO added 269 cells, and equivalence, the frozen table, IR
  drop (0.62%) and the rest pass. These figures come from its sign-off
  run again in the clone after the run (see below).

The project's checks on that run: the four-state simulation, the scan
shift of every chain of both revisions, the floorplan checks and
check_targets pass (u_cp0's copy is within 30 ps now). Flat timing fails
in both revisions on setup at the store's register-file write inputs
(-21.8 ps at g_bank[1]'s wdata_in[4], an estimate) and on hold at the
store's drain_ready_pin register behind drn_ready (-11.3 ps, -10.4 ps in
revision B). The run took 5 h from its first start and 4 h 10 min from
its restart. After the run, commit 7e7cbf6 signs check_proc_b off before
revision B's top, whose power, IR drop and levels checks read its report
and found none in this run. Commit 37a11fe gives a partition input that
lies far below the top ECO stage's hold limit a chain of hold buffers,
not one. A trial of it on a copy of the run's route stage passed the
top's hold at FF (+1.2 ps) and still missed setup from m_axis_tready
(-3.3 ps) and the slew of the same two pins. No fresh-clone run includes
commits 7e7cbf6 and 37a11fe.
The RTL is frozen as of commit da2535e, with the changes listed in the
specification's RTL freeze section. Sign-off figures are in
`runs/signoff.csv`.

### Estimates on the register file's typical view

The kit has a typical view of the register file only, which the flow and
sign-off read at every corner. Its arcs and its setup and hold checks are
derated by 1.10 in every SDC, but the figures below rest on that view and
are estimates. Worst slack in ps of the paths that start or end at a
register file, functional mode, sixth release run:

| Level | From a register file, setup SS / hold FF | To a register file, setup SS / hold FF |
|---|---|---|
| check_proc (2 register files) | +533.2 / +183.4 | +467.9 / +5.1 |
| symbol_store (16) | +493.6 / +138.0 | -21.8 / +6.0 |
| gldpc_decoder, flat (24) | +493.6 / +138.0 | -21.8 / +6.0 |

Shift mode gives the same hold figures (+6.5 ps flat to a register file)
and several ns more setup. `scripts/register_file_slack.tcl` gives the
partitions' figures at SS and FF, and `scripts/flat_timing.tcl` the top's.
The register files draw 12.1 mW of each check processor's 23.2 mW and
96.8 mW of the store's 134.2 mW, 145.2 mW of the top's 231.5 mW in all,
so every power and IR drop figure in this README is an estimate too.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame, three iterations, sustained | 900 cycles | 889 | bench workload run |
| Iteration | 300 cycles | 296 | bench workload run |
| Landing, first read to last correction | 80 cycles | 72 | bench workload run |
| Setup at SS, check_proc | 0 ps | +7.7 (both modes), sixth release run (commit 57e53ec) | sign-off, `runs/release_run_6.rst` |
| Hold at FF, check_proc | 0 ps | +5.1 (both modes, at a register file's write input: estimate), sixth release run | sign-off, `runs/release_run_6.rst` |
| Setup at SS, symbol_store | 0 ps | -89.7 at its port inputs (361 endpoints, 11.43 ns in all), -21.8 at register-file inputs (estimate), output setup +8.9, sixth release run | sign-off, `runs/release_run_6.rst` |
| Hold, symbol_store | 0 ps | +22.6 at SS, +1.5 at FF, output hold -1.0 at FF on 7 outputs (both modes), sixth release run | sign-off, `runs/release_run_6.rst` |
| Setup at SS, gldpc_decoder | 0 ps | -6.1 from m_axis_tready (func), sixth release run; revision B -2.1 (1 endpoint) | sign-off, `runs/release_run_6.rst` |
| Hold at FF, gldpc_decoder | 0 ps | -5.3 at u_store/drn_ready (both modes), same run; revision B -4.4 | sign-off, `runs/release_run_6.rst` |
| Flat timing, functional | 0 ps | setup -21.8 SS at a register-file input in the store (estimate), hold -11.3 FF behind drn_ready (shift hold -11.3; revision B -10.4), sixth release run: FLAT TIMING FAIL | `scripts/flat_timing.tcl`, `runs/release_run_6.rst` |
| Static IR drop, per level's share (estimates) | 1.0% partitions, 1.5% top | 0.35% check_proc, 1.07% symbol_store, 0.61% top (sixth release run) | sign-off |
| Power on the workload at TT (estimates) | | 23.2 mW check_proc, 134.2 mW symbol_store, 231.5 mW top with its partitions, of which the register files draw 145.2 mW (sixth release run) | sign-off |
| Routing | clean | 0 violations at every level (sixth release run) | sign-off |
| DRC | no error beyond a stock block's | 0 at every level (sixth release run) | sign-off |
| Scan shift, every chain | all shift | 12 chains, 16,012 flops at the top (16,052 in revision B), 2 at each partition, on the final netlists (sixth release run) | `scripts/sim_scan_shift` |
| SLVT share per level | 28% | 0% at every level | `scripts/check_targets.tcl` |
| Utilization at the floorplan | 52% / 46% | 52.0% / 46.0% | floorplan check |
| Channels between partitions | 12 um | 11.88 um | floorplan check |
| Layers | M6 / M7 | M6 partitions, nothing above M7 at the top | sign-off, targets check |
| Cells, all levels | about 119,000 | 126,868 placed (sixth release run) | `scripts/check_targets.tcl` |
| Die outline | L in a 2:1 box | 457.92 x 228.96 um, notch NE quarter, 78,634 um2 | `doc/plan.rst` |
| Coverage, lines and branches | 90% | 99.8% / 99.8% top, 100% / 100% partitions | CI |
| Mutants caught | 26 of 30 all, 14 of 20 control | 26 of 30, 18 of 20 | CI |

Open items, with their figures, each a row of `signoff/pending`: the
store's setup at its port inputs (-89.7 ps), output hold (-1.0 ps) and IR
drop (1.07%), which keep both tops open on levels; the top's setup from
m_axis_tready (-6.1 ps), hold at u_store/drn_ready (-5.3 ps) and slew on
two pins (345 ps against 320 ps), in both revisions; flat timing (-21.8 ps
of setup at the store's register-file inputs, -11.3 ps of hold behind
drn_ready); and the release tag, which waits for all of these. The
register files' figures rest on a typical view and stay estimates until
the kit has slow and fast views of them.

Revision B changes two levels by ECOs on revision A's finished databases
(specification, section Revision B). The symbol store is the same in both
revisions, so its revision A build and sign-off run stand for revision B
too. The ECOs' figures are in `runs/revision_b_eco.rst` and `runs/release_run_6.rst`.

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
| `make signoff` | every level of revision A from a clean checkout to GDS and its views, revision B's two ECOs, `signoff run` on all five configurations and the project's own checks on both revisions; about 4 h 45 min on a 15-core machine by the sixth run's stage times, most of it the store (1 h 50 min) and the top's route and ECO stages (37 and 39 minutes, `runs/release_run_6.rst`) |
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
