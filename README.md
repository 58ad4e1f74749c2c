# Midships-STB

Midships-STB is the multi-version store buffer and speculative-load checker of one core of a
translating VLIW processor. It holds up to 96 store versions in sequence-number order, forwards store
data to two load ports, records every load so that a late store address finds a load that ran too
early and reports the inversion, and commits retired stores in order as merged 64-byte line writes.
It is closed flat as one level, `midships_stb`, on a restricted ASAP7 cell list at 800 MHz, with
eight SRAM macros.

![Routed layout](doc/layout.png)

## Release 1.1

The design is signed off: the sign-off command gave SIGNOFF PASS on the database of the third
closure run (runs/closure_third.rst), with `--record`:

    SIGNOFF PASS midships_stb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.1 is this commit. Its database was built by `make signoff-flow` in a clean checkout with
the flow of 9751ebb: the checkout started at 1c20310 and was brought to 9751ebb before its first
placement stage, and the one commit between changes only the clock-tree script, as a refactor with
the same result. runs/signoff.csv holds the recorded figures. `make signoff` then ran in the same
checkout at a724b57, which adds only that record and the layout picture: its flow step found every
stage up to date (each stage is keyed on the content of its inputs), its sign-off step gave SIGNOFF
PASS with the record compared, and all nine steps passed, the project's own checks among them
(runs/closure_third.rst). `signoff run --release` on that build at d71f5ba gave SIGNOFF PASS as
well. The views, how each was checked and the open items are in doc/release.rst,
and doc/integration.rst tells the chip team how to use them. The macros have typical-only timing
views, so every timing, power and IR figure is an estimate.

Release 1.0 (d34ceee) was not signed off: clock-pin slew at TT failed on the leaves of the slot
field clocks (114.4 ps against 60 ps). The clock-tree stage now cuts any leaf wider than 50 um into
runs of at most 25 um, and the same check reads 45.2 ps.

The RTL froze at cdac1ec. One change followed, at 57bf76d, for a failing test: the inversion report
valid is now low from the first cycle of core reset, as the response and line-write valids were
(design review T4).

## Targets and results

Figures are from the recorded sign-off run of release 1.1 (third closure run, flow of 9751ebb, record
committed at a724b57) unless a row names another run.

| Target | Limit | Measured | Status | Run (commit) |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | WNS >= 0 at 1,250 ps | +10.0 ps (func SS), +166.3 ps (TT), +249.9 ps (FF), TNS 0 | met | sign-off, release 1.1 |
| hold, 10 ps uncertainty | >= 0 at SS, TT, FF | +5.0 ps (FF), +16.4 ps (TT), +31.9 ps (SS) | met | same |
| shift mode (100 MHz) | setup and hold >= 0 | setup +1,164.6 ps, hold +5.0 ps | met | same |
| clocks | clock-pin slew <= 60 ps at TT, port registers near the mean arrival | 45.2 ps, none of 11,206 pins over; port skew 34.3 ps (SS) against 62.5 | met | same |
| slew, load, port buffers | Liberty limits, a buffer at every switching port | no pin over; every switching port buffered | met | same |
| load request to data or replay | <= 5 cycles | 4 | met | bench, sign-off |
| store address to inversion flag | <= 4 cycles | 4 | met | same |
| sustained throughput, two loads and one store per cycle | >= 300 ops / 100 cycles | 300 | met | bench `test=workload` |
| outline, frozen | die area 21,200 to 21,240 um2, aspect 1.58 to 1.62 | 21,219.6 um2 (115.236 x 184.140 um), 1.598 | met | sign-off goals, release 1.1 |
| slots | 96 to 128 | 96 | set from the cell counts | runs/synthesis_field_gates.rst (83d1f8f) |
| cells | about 50,000 placed (ceiling 100,000) | 59,374 placed (+3,060 taps), 72,160 routed (6,470 hold buffers, most of them on scan links, runs/closure_first.rst) | noted | runs/closure_third.rst |
| scan | 8 chains within 10% | 8 chains of 1,400 or 1,401 flops, one lockup latch | met | floorplan check (`make check-floorplan`) |
| routing | no overflow, no DRC | overflow 0; router 0; sign-off DRC 0 judged markers (18,878 in rules that stock blocks also break) | met | runs/closure_third.rst, sign-off |
| layers | signals M1-M7, every third M7 track free, power M8-M9 | 601 of 1,801 M7 tracks reserved and free | met | `make check-m7` |
| static IR drop | 2% per rail | 1.59% on VDD (11.1 mV at u_recovery1); 1.87% on VSS (13.1 mV at x 10.8 um, y 34.0 um) | met | sign-off |
| power | reported | 60.6 mW at TT on the workload run (43.2 mW in the macros, 5.6 mW clock) | noted | sign-off |
| cell audit, routed database | zero banned, SLVT <= 25% | zero banned, SLVT 8.1% of logic instances | met | `make check-kit` on 6_final.odb |
| mutants | 85% all, 70% control | 29 of 30, 20 of 20 | met | sign-off and CI (57bf76d) |
| coverage | 90% lines and branches | 100% lines (474), 100% branches (171) | met | same |
| protocol models (Murphi) | pass, each under 5 minutes | 8 configurations pass (longest 212 s), 20 variants fail as expected | met | `make model`, doc/models.rst (57bf76d) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks with --record, 29 with the record compared in `make signoff` (a724b57, 9 of 9 steps passed); signoff/pending empty | met | runs/signoff.csv, runs/closure_third.rst |

Three earlier runs led here. The first full sign-off run (runs/signoff_first.rst, e358eb7) failed on
clock slew, data slew, port buffers and eight M9 markers. The first closure run
(runs/closure_first.rst, a357137) cleared all four but left two pins 1.4 ps over the slew limit and
1.5 ps of hold at the fast corner, which the route-fix stage now repairs by threshold swaps. The
second closure run (runs/closure_second.rst, release 1.0) failed only clock-pin slew at TT, on the
wide leaves of gated clocks that the clock-tree stage now cuts.

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the lock comparison, the
flow through global placement, the early sign-off on the placed database, the floorplan and scan
check, the cell audit and the self-tests of the project's own checks, with the testbench, coverage
and mutants through the sign-off command beside them, and closes with a line `N passed, N failed`.
It took 15.8 minutes on a clean checkout of a724b57 while `make signoff` shared the machine.

| Target | What it does |
|---|---|
| `make kit` | restricted copy of the kit's cell LEF and Liberty under build/kit |
| `make synth` | synthesis on the restricted list (build/synth/midships_stb.v) |
| `make place-global`, `make place` | floorplan, power grid, scan swap, global and detailed placement, tie cells and port buffers |
| `make cts`, `make route-global`, `make route` | clock tree, global route with repair, detailed route |
| `make route-fix` | the scripted ECO on the routed database: last router markers, tie-high flavour, slew and hold repair on extracted parasitics |
| `make final` | fill, GDS and extracted timing |
| `make views` | hand-off views: GDS, LEF, Liberty (late and early) and SPEF per corner, netlist, SDC per mode, pin order, cell audit |
| `make check-lef`, `make check-liberty` | the LEF against the pin order and the M7 reservation, the Liberty models against flat timing (each with a `-selftest`) |
| `make signoff` | the whole level from the sources, the sign-off command and the project's own checks |
| `make bench` | the testbench, every run, on the RTL |
| `make model` | the two Murphi models (outside CI) |
| `make ci` | everything CI runs |

Tools the project needs, installed on the machine: `signoff` (the sign-off command; only its
SIGNOFF PASS signs the design off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3. Four Debian packages come on top: tcllib (Tcl scripts of the flow and
checks), xvfb and xauth (`xvfb-run`, for the placement and layout pictures) and rumur (`make model`).
`scripts/install_packages.sh` installs whichever of them is missing, and it is the first step on a
new machine, before `make ci` or `make signoff`; `.ci/run` calls it. The kit is the ASAP7
platform of OpenROAD-flow-scripts, read where it lies ($FLOW_HOME, $PDK_ROOT). `build/` is a scratch
folder; every result is rebuilt from committed files.

## Documents

- doc/interface.rst: ports, handshakes, visibility and ordering rules, resets, registers.
- doc/plan.rst: units, pipelines, memories, size, floorplan, clocking and power.
- doc/design_review.rst: faults found in the plan and later, their fixes and the runs that cover them.
- doc/models.rst: the protocol models, their results and the scenarios they found.
- doc/integration.rst: what the chip team needs to place the block.
- doc/release.rst: the views of release 1.1, how each was checked, and the open items.
- runs/: the runs that decided something, with a table.
