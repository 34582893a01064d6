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

The design is **not signed off**. One `make signoff` from a fresh clone of
commit 293c7ba, meant as release 1.0, did not end (`runs/release_1_0.rst`).
It built both partitions, signed off check_proc
(SIGNOFF PASS, setup +7.6 ps at SS, hold +4.7 ps at FF) and left the symbol
store open on input setup (-38.6 ps at SS, 337 endpoints) and on its IR-drop
share (1.07%), each after the attempts listed in `signoff/pending`; the
top's ECO stage did not converge there. The top's ECO stage now routes the
whole top again from its guides, which converges (0 markers), and the top
was rebuilt from its placement with the flow of commit c12e535, in a
working copy, on the release run's partitions (the picture above, `runs/top_eco_full_route.rst`). With the ECO stage of
commit 04d46d2 (run E3) its `signoff run` passed setup (+6.1 ps at SS) and
hold (+2.7 ps at FF) in both modes, routing, LVS, IR drop (1.14%), DRC,
equivalence and mutants, and left clock slew at 3 pins (60.7 ps at TT
against 60 ps) and signal slew at 3 pins (558 ps) open. Flat timing on it
misses by 0.2 ps of setup and 0.4 ps of hold, and check_targets by u_store
(+37.0 ps against 30 ps). These are trial figures, not one
`make signoff`. Revision B's check_proc ECO is signed off on the build of
commit 9efcf5b (SIGNOFF PASS, 98 cells added, 0 moved, equivalence
proved); the top's ECO has not run on a rebuilt revision A. No hand-off
views and no release tag come from any of these runs. The RTL is frozen as
of commit da2535e, with the changes listed in the specification's RTL
freeze section. Sign-off figures are in `runs/signoff.csv`.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame, three iterations, sustained | 900 cycles | 889 | bench workload run |
| Iteration | 300 cycles | 296 | bench workload run |
| Landing, first read to last correction | 80 cycles | 72 | bench workload run |
| Setup at SS, check_proc | 0 ps | +7.6 (both modes), release run of commit 293c7ba | sign-off, `runs/release_1_0.rst` |
| Hold at FF, check_proc | 0 ps | +4.7 (both modes), release run | sign-off |
| Setup at SS, symbol_store | 0 ps | -38.6 (337 endpoints, TNS -3.78 ns, both modes), release run | sign-off, `runs/release_1_0.rst` |
| Hold at FF, symbol_store | 0 ps | +4.4 (both modes), release run | sign-off, `runs/release_1_0.rst` |
| Setup at SS, gldpc_decoder | 0 ps | +6.1 (both modes), trial rebuild, ECO stage of commit 04d46d2 (run E3) | sign-off, `runs/top_eco_full_route.rst` |
| Hold at FF, gldpc_decoder | 0 ps | +2.7 (both modes), run E3 | sign-off, `runs/top_eco_full_route.rst` |
| Flat timing, functional | 0 ps | setup -0.2 SS, hold -0.4 FF (shift hold -0.4), run E3 | `scripts/flat_timing.tcl`, `runs/top_eco_full_route.rst` |
| Static IR drop, per level's share | 1.0% partitions, 1.5% top | 0.34% check_proc, 1.07% symbol_store (release run), 1.14% top (run E3) | sign-off |
| Power on the workload at TT | | 23.2 mW check_proc, 133.5 mW symbol_store, 230.1 mW top with its partitions | sign-off |
| Routing | clean | 0 violations at every level (top: run E3) | sign-off, `runs/top_eco_full_route.rst` |
| DRC | no error beyond a stock block's | 0 at every level | sign-off |
| Scan shift, every chain | all shift | 12 chains, 16,012 flops at the top, 2 at each partition, on the final netlists | `scripts/sim_scan_shift`, `runs/rebuild_a26c95c.rst` |
| SLVT share per level | 28% | 0% at every level | `scripts/check_targets.tcl` |
| Utilization at the floorplan | 52% / 46% | 52.0% / 46.0% | floorplan check |
| Channels between partitions | 12 um | 11.88 um | floorplan check |
| Layers | M6 / M7 | M6 partitions, nothing above M7 at the top | sign-off, targets check |
| Cells, all levels | about 119,000 | 122,847 placed (run E2) | targets check |
| Die outline | L in a 2:1 box | 457.92 x 228.96 um, notch NE quarter, 78,634 um2 | `doc/plan.rst` |
| Coverage, lines and branches | 90% | 99.8% / 99.8% top, 100% / 100% partitions | CI |
| Mutants caught | 26 of 30 all, 14 of 20 control | 26 of 30, 18 of 20 | CI |

Open items stand in `signoff/pending` with their figures. The main ones:
the store's input setup (its port register groups spread about 32 ps at
SS, five attempts each with its record) and its drop at the banks' clock
delay chains (four attempts); at the top, clock slew at three status registers
(0.7 ps over), signal slew on one 200 um wire, u_store's port registers
(+37.0 ps against 30 ps in check_targets) and flat timing (0.2 and 0.4 ps
short); revision B's top ECO on a rebuilt revision A (its
script still routes incrementally, which at the top stops on pins without
an access point); the hand-off views; and one `make signoff` from a clean
checkout that ends inside a session, which on this machine takes more
than eight hours, since the top's ECO stage now routes the whole top again
(66 to 92 minutes).

Revision B changes two levels by ECOs on revision A's finished databases
(specification, section Revision B). The symbol store is the same in both
revisions, so its revision A build and sign-off run stand for revision B
too. The ECOs' figures are in `runs/revision_b_eco.rst`.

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
| `make signoff` | every level of revision A from a clean checkout to GDS and its views, revision B's two ECOs, `signoff run` on all five configurations and the project's own checks on both revisions; more than eight hours on a 15-core machine at 2 GHz, most of it the top's route and ECO stages (`runs/release_1_0.rst`) |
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
