# Midships-STB

Midships-STB is the multi-version store buffer and speculative-load checker of one core of a
translating VLIW processor. It holds up to 96 store versions in sequence-number order, forwards store
data to two load ports, records every load so that a late store address finds a load that ran too
early and reports the inversion, and commits retired stores in order as merged 64-byte line writes.
It is closed flat as one level, `midships_stb`, on a restricted ASAP7 cell list at 800 MHz, with
eight SRAM macros.

![Routed layout, release 1.2](doc/layout.png)

## Release 1.3, not yet signed off

Release 1.2 (below) is still the signed-off release. Release 1.3 adds what a chip team needs
once the base layers are frozen: 81 spare-cell islands for metal-only changes, shared tie cells on
the macro pins that the design holds constant, and the island check. The RTL, the testbench, the
outline, the pins and the scan chains' lengths are unchanged. doc/plan.rst derives the spares
(Spare cells), the tie sharing (Tie cells), the repair margin (Design-repair margin) and how a
metal-only change uses an island (Metal-only changes), and doc/integration.rst gives the chip
team's part.

![Spare-cell islands, fifth closure run](doc/spares.png)

The first clean build of release 1.3, `make signoff SIGNOFF_RECORD=1` at 5e17de7 (fifth closure
run, runs/closure_fifth.rst), passed the flow and every own check, the island check among them,
but the command step gave SIGNOFF FAIL on three checks:

- grid and ir: the 891 spare gates' supply pins were on no net, because the spares stage made them
  dont_touch before it joined the supplies. Fixed in 7b6fc31.
- routing: two M1 spacing markers between one cell's pins and a neighbouring wire, which the
  router's own report missed. Route-fix now checks the written database again and moves a cell
  beside each such marker (8e0ac06).

A second clean build, at 7b6fc31, matched the first through global routing (the same cells and
timing), with no spare supply pin left open. It was stopped in detailed routing, since it lacked
the route-fix change and could not end before this hand-in. The route-fix change was tried on the
first build's routed database instead: it moved one cell by a site, routed five nets again and
left no marker, and sign-off's routing check then passed on that database (runs/closure_fifth.rst,
Second build and route-fix trial).
The next clean `make signoff` at the head of main is to be release 1.3.

| Target of release 1.3 | Release 1.2 | Fifth closure run (5e17de7) | Status |
|---|---|---|---|
| spare cells, 1% to 2% of the placed logic cells, spread rule met, island check passing | none | 1,053 spares, 1.94% of 54,158; worst reach 13.42 um against 15 um; island check 7 of 7 on both databases, its self-test failing on its bad input | met in that run |
| tie cells on constant macro pins, at most 100 | 470 | 32 | met in that run |
| routed cells without fill and spares, below 67,351 | 67,351 | 66,887, with 1,053 spares and 162 spare ties beside them | met in that run |
| hold buffers, at most 2,000 | 1,650 | 1,640 | met in that run |
| setup and hold at every corner in both modes, at or above zero | setup SS +16.0 ps, hold FF +3.1 ps | setup SS +7.2 ps, hold FF +0.8 ps | met in that run |
| power at TT on the workload, at most 60.6 mW, spares' leakage given | 60.59 mW | 60.58 mW; spares and their ties leak 0.115 uW at TT | met in that run |
| static IR drop, at most 2% on each rail | 1.59% / 1.87% | not measured: the check stopped on the spare gates' open supply pins | open |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (grid, ir, routing) | open |
| DRC windows judged | 192 of 228 over 12 draws | 113 of 228 over 3 draws, 0 judged markers; none of the 36 windows left by release 1.2 drawn; the draws stopped with the run's failure | open |

## Release 1.2

The design is signed off. Release 1.2 is the database of the fourth closure run
(runs/closure_fourth.rst), built by `make signoff SIGNOFF_RECORD=1` from an empty build folder in a
clean checkout of 226bde4, which stayed at that commit for the whole run. All nine steps passed,
the project's own checks among them, and the command step gave, with `--record`:

    SIGNOFF PASS midships_stb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv is that step's record. `signoff run --release` then ran in the same checkout, with
the record compared, and gave `SIGNOFF PASS midships_stb: 29 passed`. The commits after 226bde4 add only the record, the layout
picture, documents and two report scripts (scripts/hold_cells.tcl, scripts/drc_windows.py), none of
which is an input of a flow stage; each stage is keyed on the content of its inputs. The views, how each was checked and the open items are in doc/release.rst,
and doc/integration.rst tells the chip team how to use them. The macros have typical-only timing
views, so every timing, power and IR figure is an estimate.

The release removes most of the hold buffers that release 1.1 carried on its scan links. The scan
chains are now stitched again after the clock tree, so that they follow it, and the tree stage
repairs hold with a margin set from a measurement of its estimate against sign-off.

| Target of release 1.2 | Release 1.1 | Release 1.2 | Status |
|---|---|---|---|
| hold buffers in the routed database, at most 2,000 | 6,470 | 1,650 (615 on shift inputs, 907 before logic gates, 112 before register data, 16 before macros) | met |
| routed cells without fill, by kind, lower than 72,160 | 72,160 | 67,351 (runs/closure_fourth.rst, Cells by kind) | met |
| power at TT on the workload, at most 60.6 mW | 60.59 mW (macros 43.22, clock 5.59, registers 5.71, other logic 6.08) | 60.59 mW (macros 43.22, clock 5.60, registers 5.73, other logic 6.04) | met |
| setup and hold at every corner in both modes, at or above zero | setup SS +10.0 ps, hold FF +5.0 ps | setup SS +16.0 ps, hold FF +3.1 ps (both modes; every corner below) | met |
| DRC windows judged by the sign-off deck | 46 of 228 (one draw) | 192 of 228 over 12 draws, 0 judged markers; the 36 left are sparse windows over the west and commit macros and at the die edges | reported |
| everything else that release 1.1 met | met | met (table below) | met |

Release 1.1 (d71f5ba, third closure run, runs/closure_third.rst) was signed off with SIGNOFF PASS
and 9 of 9 steps of `make signoff`. Release 1.0 (d34ceee) was not signed off: clock-pin slew at TT
failed on the leaves of the slot field clocks (114.4 ps against 60 ps), which the clock-tree stage
now cuts into runs of at most 25 um.

| Figure | Release 1.0 (second closure run) | Release 1.1 (third closure run) | Release 1.2 (fourth closure run) |
|---|---|---|---|
| verdict | FAIL (clock-pin slew at TT) | SIGNOFF PASS | SIGNOFF PASS |
| setup, func SS / TT / FF | +2.5 / +172.6 / +255.3 ps | +10.0 / +166.3 / +249.9 ps | +16.0 / +173.5 / +258.4 ps |
| hold, func SS / TT / FF | +26.2 / +14.2 / +1.3 ps | +31.9 / +16.4 / +5.0 ps | +27.8 / +14.9 / +3.1 ps |
| clock-pin slew at TT | 114.4 ps | 45.2 ps | 50.0 ps |
| power on the workload, TT | 60.6 mW | 60.59 mW | 60.59 mW |
| routed cells (hold buffers) | 72,050 (6,462) | 72,160 (6,470) | 67,351 (1,650) |

The RTL froze at cdac1ec. One change followed, at 57bf76d, for a failing test: the inversion report
valid is now low from the first cycle of core reset, as the response and line-write valids were
(design review T4).

## Targets and results

Figures are from the recorded sign-off run of release 1.2 (fourth closure run, `make signoff
SIGNOFF_RECORD=1` at 226bde4) unless a row names another run.

| Target | Limit | Measured | Status | Run (commit) |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | WNS >= 0 at 1,250 ps | +16.0 ps (func SS), +173.5 ps (TT), +258.4 ps (FF), TNS 0 | met | sign-off, release 1.2 |
| hold, 10 ps uncertainty | >= 0 at SS, TT, FF | +3.1 ps (FF), +14.9 ps (TT), +27.8 ps (SS) | met | same |
| shift mode (100 MHz) | setup and hold >= 0 | setup +1,164.9 ps, hold +3.1 ps | met | same |
| clocks | clock-pin slew <= 60 ps at TT, port registers near the mean arrival | 50.0 ps, none of 11,206 pins over; port skew 32.9 ps (SS) against 62.5 | met | same |
| slew, load, port buffers | Liberty limits, a buffer at every switching port | no pin over (worst slew 297.1 ps against 320 at SS); every switching port buffered | met | same |
| load request to data or replay | <= 5 cycles | 4 | met | bench, sign-off |
| store address to inversion flag | <= 4 cycles | 4 | met | same |
| sustained throughput, two loads and one store per cycle | >= 300 ops / 100 cycles | 300 | met | bench `test=workload` |
| outline, frozen | die area 21,200 to 21,240 um2, aspect 1.58 to 1.62 | 21,219.6 um2 (115.236 x 184.140 um), 1.598 | met | sign-off goals, release 1.2 |
| slots | 96 to 128 | 96 | set from the cell counts | runs/synthesis_field_gates.rst (83d1f8f) |
| cells | about 50,000 placed (ceiling 100,000) | 59,374 placed (+3,060 taps), 67,351 routed (1,650 hold buffers; 72,160 with 6,470 in release 1.1) | noted | runs/closure_fourth.rst |
| scan | 8 chains within 10% | 8 chains of 1,400 or 1,401 flops, one lockup latch; reordered after the tree, 1,382 links between leaves | met | floorplan check on the placement, the reorder stage's own read-back, `make scan-shift` |
| routing | no overflow, no DRC | overflow 0; router 0; sign-off DRC 0 judged markers in its draw of 46 windows (18,941 in rules that stock blocks also break), and 0 in 192 of 228 windows over 12 draws | met | runs/closure_fourth.rst, sign-off |
| layers | signals M1-M7, every third M7 track free, power M8-M9 | 601 of 1,801 M7 tracks reserved and free | met | `make check-m7` |
| static IR drop | 2% per rail | 1.59% on VDD (11.1 mV at u_recovery1); 1.87% on VSS (13.1 mV at x 10.8 um, y 34.0 um) | met | sign-off |
| power | reported | 60.59 mW at TT on the workload run (43.22 mW in the macros, 5.60 mW clock, 5.73 mW registers, 6.04 mW other logic) | noted | sign-off |
| cell audit, routed database | zero banned, SLVT <= 25% | zero banned, SLVT 8.7% of logic instances (5,592 of 64,283) | met | `make check-kit` on 6_final.odb |
| mutants | 85% all, 70% control | 29 of 30, 20 of 20 | met | sign-off and CI (57bf76d) |
| coverage | 90% lines and branches | 100% lines (474), 100% branches (171) | met | same |
| protocol models (Murphi) | pass, each under 5 minutes | 8 configurations pass (longest 212 s), 20 variants fail as expected | met | `make model`, doc/models.rst (57bf76d) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks with --record in `make signoff` from an empty build at 226bde4, 9 of 9 steps passed; signoff/pending empty | met | runs/signoff.csv, runs/closure_fourth.rst |

Four earlier runs led here. The first full sign-off run (runs/signoff_first.rst, e358eb7) failed on
clock slew, data slew, port buffers and eight M9 markers. The first closure run
(runs/closure_first.rst, a357137) cleared all four but left two pins 1.4 ps over the slew limit and
1.5 ps of hold at the fast corner, which the route-fix stage now repairs by threshold swaps. The
second closure run (runs/closure_second.rst, release 1.0) failed only clock-pin slew at TT, on the
wide leaves of gated clocks that the clock-tree stage now cuts. The third closure run
(runs/closure_third.rst) is release 1.1, signed off with 6,470 hold buffers.

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the lock comparison, the
flow through the spares stage, the early sign-off on that database, the floorplan and scan check,
the island check, the cell audit and the self-tests of the project's own checks, with the
testbench, coverage and mutants through the sign-off command beside them, and closes with a line
`N passed, N failed`. `.ci/run` took 20.4 minutes with an empty HOME on a clean checkout of
8e0ac06, with 8 of 8 passed, while a route-fix trial shared the machine (12.6 minutes at 5e17de7
beside a release build).

| Target | What it does |
|---|---|
| `make kit` | restricted copy of the kit's cell LEF and Liberty under build/kit |
| `make synth` | synthesis on the restricted list (build/synth/midships_stb.v) |
| `make place-global`, `make spares`, `make place` | floorplan, power grid, scan swap and global placement; spare-cell islands; detailed placement, shared tie cells and port buffers |
| `make cts`, `make scan-reorder`, `make cts-repair` | clock tree; scan chains stitched again to follow it; timing repair after the tree |
| `make route-global`, `make route` | global route with repair, detailed route |
| `make route-fix` | the scripted ECO on the routed database: last router markers, tie-high flavour, slew and hold repair on extracted parasitics |
| `make final` | fill, GDS and extracted timing |
| `make views` | hand-off views: GDS, LEF, Liberty (late and early) and SPEF per corner, netlist, SDC per mode, pin order, cell audit |
| `make check-lef`, `make check-liberty` | the LEF against the pin order and the M7 reservation, the Liberty models against flat timing (each with a `-selftest`) |
| `make check-spares`, `make check-spares-selftest` | the island check on a placed or final database (`CHECK_SPARES_DB`), and its self-test on a copy with one spare input cut from its tie |
| `make layout-picture`, `make spares-picture` | doc/layout.png and doc/spares.png from the latest placed or routed database |
| `make signoff` | the whole level from the sources, then the sign-off command beside the project's own checks, ten steps (`SIGNOFF_RECORD=1` records the figures in runs/signoff.csv) |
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
- doc/release.rst: the views of release 1.2, how each was checked, and the open items.
- runs/: the runs that decided something, with a table.
