# Midships-STB

Midships-STB is the multi-version store buffer and speculative-load checker of one core of a
translating VLIW processor. It holds up to 96 store versions in sequence-number order, forwards store
data to two load ports, records every load so that a late store address finds a load that ran too
early and reports the inversion, and commits retired stores in order as merged 64-byte line writes.
It is closed flat as one level, `midships_stb`, on a restricted ASAP7 cell list at 800 MHz, with
eight SRAM macros.

![Routed layout](doc/layout.png)

## Targets and results

The design is not signed off. A full `signoff run` on the routed, filled GDS of the frozen RTL (from
`make signoff` in a clean checkout of de37fab, resumed at e358eb7 after the fill fix) gave SIGNOFF
FAIL with 24 checks passing and five failing. Four of them stand in signoff/pending with their figures
and the fifth (structure) now passes with listed exceptions. Timing rests on typical-only macro
views, so every timing figure is an estimate. The RTL froze at commit cdac1ec (record reservation),
and from then on an RTL change needs a reason from a report, a review or a failing test.

| Target | Limit | Measured | Status | Run (commit) |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | WNS >= 0 at 1,250 ps | +13.6 ps (func SS), TNS 0 | met | signoff run, runs/signoff_first.rst (e358eb7) |
| hold, 10 ps uncertainty | >= 0 at SS, TT, FF | +4.4 ps (FF, func and shift), +19.1 ps (SS) | met | same |
| shift mode (100 MHz) | setup and hold >= 0 | setup +1,207 ps, hold +4.4 ps | met | same |
| cfg_clk setup and crossings | 2,500 ps, synchronous | crossings PASS, core_clk and cfg_clk mean arrivals 8.5 ps apart (slow) | met | same, runs/routing_first.rst |
| load request to data or replay | <= 5 cycles | 4 | met | bench, runs/bench_review_cases.rst (cdac1ec) |
| store address to inversion flag | <= 4 cycles | 4 | met | same |
| sustained throughput, two loads and one store per cycle | >= 300 ops / 100 cycles | 300 | met | bench `test=workload` (cdac1ec) |
| slots | 96 to 128 | 96 | set from the cell counts | runs/synthesis_field_gates.rst (83d1f8f) |
| cells | about 50,000 placed (ceiling 100,000) | 56,491 synthesized, 57,299 placed (+3,060 taps), 70,402 routed | noted | `make signoff` (de37fab) |
| outline, frozen | 1.6:1, long edges west and east, 48% | die 115.236 x 184.140 um (21,219.6 um2), core 113.076 x 180.900 um, 48.03% at the floorplan | met | flow/pnr/outline.tcl, doc/plan.rst (51d9fca) |
| scan | 8 chains within 10% | 8 chains of 1,400 or 1,401 flops (0.1%), one lockup latch; shift simulation of the final netlist passes on every chain | met | `make signoff` (de37fab), runs/signoff_first.rst |
| routing | no overflow, no DRC | overflow 0; router 0 violations; sign-off DRC 8 markers of M9.L.1 | open (pending) | runs/routing_first.rst, signoff run |
| layers | signals M1-M7, every third M7 track free, power M8-M9 | 601 of 1,801 M7 tracks reserved, 0 shapes on them | met | `make check-m7` on 6_final.odb |
| static IR drop | 2% per rail | 1.99% VDD, 1.92% VSS (1.5 mW a macro) | met | signoff run (e358eb7) |
| power | reported | 59.9 mW at TT on the workload run | noted | same |
| cell audit, routed database | zero banned, SLVT <= 25% | zero banned, SLVT 8.2% of logic instances | met | `make check-kit` on 6_final.odb |
| clock slew | 60 ps | 94.3 ps on 30 clock pins at TT (SS and FF pass) | open (pending) | signoff run |
| slew and port buffers | 0.32 ns, buffered ports | 10 pins over (worst 1.472 ns), 57 ports unbuffered | open (pending) | signoff run |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | met | runs/bench_review_cases.rst (f4b12af) |
| coverage | 90% lines and branches | 100% lines, 100% branches | met | CI (296679b) |
| protocol models (Murphi) | pass, each under 5 minutes | pass (run before the record reservation) | met for the rules they hold | `make model`, doc/models.rst |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: drc, clocks, electrical, record (pending), structure (fixed since) | open | runs/signoff_first.rst |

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
| `make cts`, `make route-global`, `make route`, `make route-fix`, `make final` | clock tree, global and detailed route, the last markers, fill and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, pin order |
| `make signoff` | the whole level from the sources, the sign-off command and the project's own checks |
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
