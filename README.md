# Midships-STB

Midships-STB is the multi-version store buffer and speculative-load checker of one core of a
translating VLIW processor. It holds up to 96 store versions in sequence-number order, forwards store
data to two load ports, records every load so that a late store address finds a load that ran too
early and reports the inversion, and commits retired stores in order as merged 64-byte line writes.
It is closed flat as one level, `midships_stb`, on a restricted ASAP7 cell list at 800 MHz, with
eight SRAM macros.

![Placed layout](doc/layout.png)

## Targets and results

The design is not signed off: no full `signoff run` has been made yet, and the items below marked
open are the next work. Figures name the run and commit that gave them; timing rests on a
typical-only macro view, so every timing figure is an estimate.

| Target | Limit | Measured | Status | Run (commit) |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 1,250 ps, WNS >= 0 | WNS -0.3 ps, TNS -0.5 ps at placement, ideal clocks | open (placement target of -62 ps met) | placement, runs/placement_first.rst (f845328) |
| cfg_clk setup | 2,500 ps | met at placement (worst +555.6 ps) | open until routed | same |
| hold at FF, 10 ps uncertainty | >= 0 | not measured (no clock tree yet) | open | none |
| load request to data or replay | <= 5 cycles | 4 | met | bench `test=*`, runs/bench_first_runs.rst (35a2af9) |
| store address to inversion flag | <= 4 cycles | 4 | met | same |
| sustained throughput, two loads and one store per cycle | >= 300 ops / 100 cycles | 300 | met | bench `test=workload` (35a2af9) |
| slots | 96 to 128 | 96 | set from the cell counts | runs/synthesis_field_gates.rst (83d1f8f) |
| placed cells | about 50,000 (ceiling 100,000) | 56,878 (+3,040 taps) before the clock tree | noted | placement (f845328) |
| outline | 1.6:1, long edges west and east, 48% | core 112.482 x 180.090 um (1.601), 47.95% at the floorplan, 48.8% placed | met | flow/pnr/outline.tcl, `make check-floorplan` |
| scan | 8 chains within 10% | 8 chains of 1,387 or 1,388 flops (0.1%), one lockup latch | met at placement | scan stitch in `make place` (f845328) |
| layers | signals M1-M7, every third M7 track free, power M8-M9 | 597 of 1,791 M7 tracks reserved, no supply strap on M3-M7 | met at placement, routed check open | `make check-floorplan` |
| static IR drop | 2% per rail | 1.59% VDD, 1.69% VSS, one-off estimate at placement, default activity | open until sign-off | runs/placement_first.rst |
| cell audit | zero banned, SLVT <= 25% | zero banned, SLVT 8.2% of placed logic | met at placement, routed audit open | `make check-kit` on 3_place.odb |
| mutants | 85% of 30, 70% of 20 control | 93% (28 of 30), 95% (19 of 20) | met | `signoff run --only mutants`, runs/bench_mutants.rst (8bbb694) |
| coverage | 90% lines and branches | not run | open | none |
| protocol models (Murphi) | pass, each under 5 minutes | messages 5,610,320 states (187 s), pipeline configurations pass | met; counterexamples not yet bench runs | `make model`, doc/models.rst |
| sign-off | SIGNOFF PASS | `--only lock,design,bench,mutants` and `--early` on the placed database: PARTIAL, every check run passes | open (no full run yet) | CI |

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the lock comparison, the
testbench and mutants through the sign-off command, the flow through global placement, the early
sign-off on the placed database, the floorplan and scan check, the cell audit and the self-tests of
the project's own checks, and closes with a line `N passed, N failed`.

| Target | What it does |
|---|---|
| `make kit` | restricted copy of the kit's cell LEF and Liberty under build/kit |
| `make synth` | synthesis on the restricted list (build/synth/midships_stb.v) |
| `make place-global`, `make place` | floorplan, power grid, scan swap, global and detailed placement |
| `make bench` | the testbench, every run, on the RTL |
| `make model` | the two Murphi models (outside CI) |
| `make ci` | everything CI runs |

Tools the project needs, all installed on the machine: `signoff` (the sign-off command; only its
SIGNOFF PASS signs the design off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Tcl with tcllib, and rumur for `make model`. The kit is the ASAP7 platform of
OpenROAD-flow-scripts, read where it lies ($FLOW_HOME, $PDK_ROOT). `build/` is a scratch folder;
every result is rebuilt from committed files.

## Documents

- doc/interface.rst: ports, handshakes, visibility and ordering rules, registers.
- doc/plan.rst: units, pipelines, memories, size, floorplan, clocking and power.
- doc/design_review.rst: faults found in the plan, their fixes and the tests that cover them.
- doc/models.rst: the protocol models, their results and the scenarios they found.
- runs/: the runs that decided something, with a table.
