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
below come from the ninth `make signoff` (`runs/release_run_9.rst`). It
started in a fresh clone of commit fa64367; the clone was fast-forwarded
to commits ded3288 and 5d67cfc, which change only `signoff/pending`, and
the top was signed off again at ded3288 once its rows matched the run.
Slack in ps at SS / TT / FF, the same in both modes except the tops'
setup in shift mode (+5,523.2 at SS):

| Level | Verdict | Setup | Hold | Slew at SS, worst (limit 320 ps) |
|---|---|---|---|---|
| check_proc | SIGNOFF PASS | +5.5 / +27.0 / +37.2 | +5.9 / +11.0 / +2.0 | 207.9 ps |
| symbol_store | SIGNOFF OPEN: slack | -7.8 / +20.6 / +27.5 | +4.0 / +8.0 / +3.4 | 225.9 ps |
| gldpc_decoder | SIGNOFF OPEN: slack, levels (the store) | +18.7 / +135.8 / +181.5 | +10.9 / +1.0 / -7.6 | 209.4 ps |
| check_proc_b | SIGNOFF PASS | +5.2 / +26.9 / +37.2 | +5.9 / +11.0 / +2.1 | 209.7 ps |
| gldpc_decoder_b | SIGNOFF OPEN: slack, levels | +20.6 / +130.9 / +181.6 | +12.4 / +2.3 / -5.6 | 220.5 ps |

- check_proc passes every check (IR drop 0.36%, 23.2 mW), with the
  register files' write clock pins taking the core's 27 ps setup
  uncertainty beside their 14 ps hold uncertainty.
- symbol_store misses setup at SS by 7.8 ps at its port inputs
  (fix_data[85] into u_arbiter.fix_data_pin[85]_reg, 52 of 10,954
  endpoints); its outputs meet setup by +5.0 ps at SS and hold by
  +12.1 ps at FF. Its IR drop is 0.43% on VDD and 0.53% on VSS against its
  1.0% share. Every other check passes.
- gldpc_decoder misses hold at FF by 7.6 ps on six scan hops from the
  output port registers into the output stage's storage registers
  (m_axis_tdata[52]_reg into g_buffer[1].g_byte[124].stored[0]_reg),
  55.5 ps of clock skew apart. Slew, grid, routing, LVS, IR drop (0.68%),
  DRC, equivalence, mutants and the rest pass; its levels check is open
  through the store.
- gldpc_decoder_b misses hold at FF by 5.6 ps on the same hops, and its
  levels check is open through the store.

The project's checks on that run: the SDCs' clock uncertainty check, the
four-state simulation, the scan shift of every chain of both revisions
and the floorplan checks pass. Flat timing fails on hold at FF by 7.6 ps
(5.6 ps in revision B) at the top's scan hops above; across the
partition boundaries it holds by +8.9 ps, and its setup passes (+5.0 ps).
check_targets fails on u_cp0's port register offset at FF, +34.9 ps
against 30 ps; the other copies lie within +11.3 to +24.4 ps. All are
rows of `signoff/pending`. The run took 4 h 4 min. No hand-off views were
built from it (`make handoff`). No ECO script or patch in the tree lies
outside the build: the ECO stage, revision B's scripts and the patches in
`eco/` all run in `make signoff`. The RTL is frozen as of commit da2535e,
with the changes listed in the specification's RTL freeze section.
Sign-off figures are in `runs/signoff.csv`.

Sign-off's sdc check does not report a set_clock_uncertainty that gives
pins -setup or -hold alone, although such a line takes the clock's
uncertainty off the other check at those pins; `scripts/check_uncertainty.py`
stands in for that case, in CI and in `make signoff`.

### Estimates on the register file's typical view

The kit has a typical view of the register file only, which the flow and
sign-off read at every corner. Its arcs and its setup and hold checks are
derated by 1.10 in every SDC, but the figures below rest on that view and
are estimates. Worst slack in ps of the paths that start or end at a
register file, functional mode, ninth release run:

| Level | From a register file, setup SS / hold FF | To a register file, setup SS / hold FF |
|---|---|---|
| check_proc (2 register files) | +531.6 / +178.6 | +420.4 / +2.0 |
| symbol_store (16) | +540.7 / +149.4 | +5.0 / +4.3 |
| gldpc_decoder, flat (24) | +532.4 / +150.2 | +5.0 / +4.3 |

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
| Setup at SS, check_proc | 0 ps | +5.5 (both modes), ninth release run (commit fa64367) | sign-off, `runs/release_run_9.rst` |
| Hold at FF, check_proc | 0 ps | +2.0 (both modes, at a register file's write input: estimate), ninth release run | sign-off, `runs/release_run_9.rst` |
| Setup at SS, symbol_store | 0 ps | -7.8 at its port inputs (52 endpoints, 186.5 ps in all), +5.0 at register-file inputs (estimate), output setup +5.0, ninth release run | sign-off, `runs/release_run_9.rst` |
| Hold, symbol_store | 0 ps | +4.0 at SS, +3.4 at FF, output hold +12.1 at FF (both modes), ninth release run | sign-off, `runs/release_run_9.rst` |
| Setup at SS, gldpc_decoder | 0 ps | +18.7 (func), ninth release run; revision B +20.6 | sign-off, `runs/release_run_9.rst` |
| Hold at FF, gldpc_decoder | 0 ps | -7.6 (both modes, 6 endpoints, scan hops into the output stage), same run; revision B -5.6 (6 endpoints) | sign-off, `runs/release_run_9.rst` |
| Flat timing, functional | 0 ps | setup +5.0 SS, hold -7.6 FF at the top's scan hop m_axis_tdata[52]_reg into the output stage (+8.9 across the partition boundaries; shift hold +3.5; revision B -5.6), ninth release run: FLAT TIMING FAIL | `scripts/flat_timing.tcl`, `runs/release_run_9.rst` |
| Static IR drop, per level's share (estimates) | 1.0% partitions, 1.5% top | 0.36% check_proc, 0.43% VDD and 0.53% VSS symbol_store, 0.68% top (ninth release run) | sign-off |
| Power on the workload at TT (estimates) | | 23.2 mW check_proc, 133.4 mW symbol_store, 230.6 mW top with its partitions (ninth release run) | sign-off |
| Routing | clean | 0 violations at every level (ninth release run) | sign-off |
| DRC | no error beyond a stock block's | 0 at every level (ninth release run) | sign-off |
| Scan shift, every chain | all shift | 12 chains, 16,012 flops at the top (16,052 in revision B), 2 at each partition, on the final netlists (ninth release run) | `scripts/sim_scan_shift` |
| SLVT share per level | 28% | 0% check_proc, 1.2% symbol_store, 0.0% top (ninth release run) | `scripts/check_targets.tcl` |
| Utilization at the floorplan | 52% / 46% | 52.0% / 46.0% | floorplan check |
| Channels between partitions | 12 um | 11.88 um | floorplan check |
| Layers | M6 / M7 | M6 partitions, nothing above M7 at the top | sign-off, targets check |
| Cells, all levels | about 119,000 | 122,913 placed (ninth release run) | `scripts/check_targets.tcl` |
| Die outline | L in a 2:1 box | 457.92 x 228.96 um, notch NE quarter, 78,634 um2 | `doc/plan.rst` |
| Coverage, lines and branches | 90% | 99.8% / 99.8% top, 100% / 100% partitions | CI |
| Mutants caught | 26 of 30 all, 14 of 20 control | 26 of 30, 18 of 20 | CI |

Open items, with their figures, each a row of `signoff/pending`: the
store's setup at its port inputs (-7.8 ps), which keeps both tops open on
levels; the tops' hold at FF on the output stage's scan hops (-7.6 ps,
revision B -5.6 ps), which flat timing reads too; u_cp0's port register
offset in check_targets (+34.9 ps against 30 ps); and the release tag,
which waits for all of these. The register
files' figures rest on a typical view and stay estimates until the kit has
slow and fast views of them.

Revision B changes two levels by ECOs on revision A's finished databases
(specification, section Revision B). The symbol store is the same in both
revisions, so its revision A build and sign-off run stand for revision B
too. The ECOs' figures are in `runs/revision_b_eco.rst` and `runs/release_run_9.rst`.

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
| `make signoff` | every level of revision A from a clean checkout to GDS and its views, revision B's two ECOs, `signoff run` on all five configurations and the project's own checks on both revisions; about 3 h 30 min on a 15-core machine (the ninth run took 4 h 4 min), most of it the store (62 minutes), the top's route and ECO stages (39 minutes each) and the sign-off runs (`runs/release_run_9.rst`) |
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
