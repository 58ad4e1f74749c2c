# Midships-STB

Midships-STB is the multi-version store buffer and speculative-load checker of one core of a
translating VLIW processor. It holds up to 96 store versions in sequence-number order, forwards store
data to two load ports, records every load so that a late store address finds a load that ran too
early and reports the inversion, and commits retired stores in order as merged 64-byte line writes.
It is closed flat as one level, `midships_stb`, on a restricted ASAP7 cell list at 800 MHz, with
eight SRAM macros.

![Routed layout, release 1.3](doc/layout.png)

## Release 1.3

The design is signed off. Release 1.3 is the database of the sixth closure run
(runs/closure_sixth.rst), built by `make signoff SIGNOFF_RECORD=1` from an empty build folder in a
clean checkout of fa51e5a, which stayed at that commit for the whole run. All ten steps passed,
the project's own checks among them, and the command step gave, with `--record`:

    SIGNOFF PASS midships_stb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv is that step's record. `signoff run --release` then ran in the same checkout,
with the record compared, and gave `SIGNOFF PASS midships_stb: 29 passed` (1,179 s). The commits after fa51e5a add only the record,
the pictures, documents, a report script (scripts/clock_crossing.tcl) and a directed testbench with
its entry in the sign-off configuration (367cf11), none of which is an input of a flow stage. The
directed testbench runs in the coverage and mutants steps of the sign-off command, in CI and in
`make signoff`, but does not count at a release (`signoff help function`). The views, how each
was checked and the open items are in doc/release.rst, and doc/integration.rst tells the chip team how to use them. The macros have typical-only timing views,
so every timing, power and IR figure is an estimate.

Release 1.3 is the last release that changes the base layers. It adds 81 spare-cell islands for
metal-only changes, shared tie cells on the macro pins that the design holds constant, and the
island check (doc/plan.rst, Spare cells, Tie cells and Metal-only changes). It also carries one
RTL change and one constraint change:

- A rollback of a region that opened more than SLOTS past the oldest held store removed the
  oldest held stores, so committed data was lost or the core hung. It now removes none of them
  (4916cfd, below).
- The chip may deliver core_clk and cfg_clk up to 20 ps apart. The functional SDC now carries
  that allowance between the two clocks, so hold repair and sign-off hold every crossing to it
  (fa51e5a). The worst crossing keeps +4.3 ps of hold beyond it at FF (doc/integration.rst,
  Clocking).

![Spare-cell islands, release 1.3](doc/spares.png)

| Target of release 1.3 | Release 1.2 | Release 1.3 | Status |
|---|---|---|---|
| the locked `test=rollback` passes, with no pending row | not in the bench | passes; fails on the RTL before 4916cfd (`BENCH FAIL stuck offer`) | met |
| 20 ps pin-skew allowance held by the constraints, hold met with it at every corner in both modes | no constraint | 30 ps hold and 60 ps setup uncertainty between the clocks; crossing hold +4.3 ps at FF, +12.7 ps at SS beyond it | met |
| spare cells, 1% to 2% of the placed logic cells, spread rule met, island check passing | none | 1,053 spares, 1.93% of 54,456; worst reach 13.42 um against 15 um; island check 7 of 7 on both databases, its self-test failing on its bad input | met |
| tie cells on constant macro pins, at most 100 | 470 | 32 | met |
| routed cells without fill and spares, below 67,351 | 67,351 | 67,021, with 1,053 spares and 162 spare ties beside them | met |
| hold buffers, at most 2,000 | 1,650 | 1,594 | met |
| setup and hold at every corner in both modes, at or above zero | setup SS +16.0 ps, hold FF +3.1 ps | setup SS +17.8 ps, hold FF +4.3 ps | met |
| power at TT on the workload, at most 60.6 mW, spares' leakage given | 60.59 mW | 60.60 mW (60.605), 0.005 mW over; the 1,215 spares and spare ties leak 0.115 uW at TT (OpenSTA sum over `spare_*` on the release database) | missed by 0.005 mW |
| static IR drop, at most 2% on each rail | 1.59% / 1.87% | 1.59% / 1.69% | met |
| DRC windows judged | 192 of 228 over 12 draws | 212 of 228 over 27 draws (the default and seeds 1 to 26), 0 judged markers; 20 of the 36 windows that release 1.2 left are judged, and the 16 left lie over the west and commit macros and at the south edge; the draws stopped at hand-in with neither stop rule met (the last 12 draws added 10 windows) | reported |

## Earlier releases

Release 1.2 (fourth closure run, runs/closure_fourth.rst, built at 226bde4) was signed off with
SIGNOFF PASS, with `--record` and then `--release`. It stitched the scan chains again after the
clock tree and cut the hold buffers from 6,470 to 1,650. The fifth closure run
(runs/closure_fifth.rst, 5e17de7), the first build with the spares, was not a release: sign-off
failed on the spare gates' open supply pins and on two M1 markers that the router's own report
missed, and both are fixed in the flow. Release 1.1 (d71f5ba, third closure run,
runs/closure_third.rst) was signed off with SIGNOFF PASS and 9 of 9 steps of `make signoff`.
Release 1.0 (d34ceee) was not signed off: clock-pin slew at TT failed on the leaves of the slot
field clocks (114.4 ps against 60 ps), which the clock-tree stage now cuts into runs of at most
25 um.

| Figure | Release 1.0 (second closure run) | Release 1.1 (third closure run) | Release 1.2 (fourth closure run) | Release 1.3 (sixth closure run) |
|---|---|---|---|---|
| verdict | FAIL (clock-pin slew at TT) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| setup, func SS / TT / FF | +2.5 / +172.6 / +255.3 ps | +10.0 / +166.3 / +249.9 ps | +16.0 / +173.5 / +258.4 ps | +17.8 / +213.1 / +313.8 ps |
| hold, func SS / TT / FF | +26.2 / +14.2 / +1.3 ps | +31.9 / +16.4 / +5.0 ps | +27.8 / +14.9 / +3.1 ps | +12.7 / +4.9 / +4.3 ps |
| clock-pin slew at TT | 114.4 ps | 45.2 ps | 50.0 ps | 38.6 ps |
| power on the workload, TT | 60.6 mW | 60.59 mW | 60.59 mW | 60.60 mW |
| routed cells without fill and spares (hold buffers) | 72,050 (6,462) | 72,160 (6,470) | 67,351 (1,650) | 67,021 (1,594) |

The RTL froze at cdac1ec. Two changes followed, each for a failing test:

- 57bf76d: the inversion report valid is low from the first cycle of core reset, as the response
  and line-write valids were (design review T4).
- 4916cfd: a rollback of a region that opened more than SLOTS past the oldest held store clears no
  held store, and a region of more than SLOTS numbers never counts as complete for its retire.
  Both took a slot range over a distance that can exceed SLOTS (interface specification, Regions).
  The locked `test=rollback` covers the rollback.

## Targets and results

Figures are from the recorded sign-off run of release 1.3 (sixth closure run, `make signoff
SIGNOFF_RECORD=1` at fa51e5a) unless a row names another run.

| Target | Limit | Measured | Status | Run (commit) |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty (60 ps between core_clk and cfg_clk) | WNS >= 0 at 1,250 ps | +17.8 ps (func SS), +213.1 ps (TT), +313.8 ps (FF), TNS 0 | met | sign-off, release 1.3 |
| hold, 10 ps uncertainty (30 ps between core_clk and cfg_clk) | >= 0 at SS, TT, FF | +4.3 ps (FF), +4.9 ps (TT), +12.7 ps (SS), each on the crossing scan_in[5] to s_axi_rdata[5]_reg | met | same |
| shift mode (100 MHz) | setup and hold >= 0 | setup +1,148.4 ps (SS), hold +5.1 ps (FF) | met | same |
| clocks | clock-pin slew <= 60 ps at TT, port registers near the mean arrival | 38.6 ps, none of 11,206 pins over; port skew 51.9 ps (SS) against 62.5 | met | same |
| slew, load, port buffers | Liberty limits, a buffer at every switching port | no pin over (worst slew 285.0 ps against 320 at SS); every switching port buffered | met | same |
| load request to data or replay | <= 5 cycles | 4 | met | bench, sign-off |
| store address to inversion flag | <= 4 cycles | 4 | met | same |
| sustained throughput, two loads and one store per cycle | >= 300 ops / 100 cycles | 300 | met | bench `test=workload` |
| outline, frozen | die area 21,200 to 21,240 um2, aspect 1.58 to 1.62 | 21,219.6 um2 (115.236 x 184.140 um), 1.598 | met | sign-off goals, release 1.3 |
| slots | 96 to 128 | 96 | set from the cell counts | runs/synthesis_field_gates.rst (83d1f8f) |
| cells | about 50,000 placed (ceiling 100,000) | 59,190 placed (+3,060 taps), 67,021 routed (1,594 hold buffers), with 1,053 spares and 162 spare ties beside them | noted | runs/closure_sixth.rst |
| scan | 8 chains within 10% | 8 chains of 1,400 or 1,401 flops, one lockup latch; reordered after the tree, 1,345 links between leaves | met | floorplan check on the placement, the reorder stage's own read-back, `make scan-shift` |
| routing | no overflow, no DRC | overflow 0; router 0; route-fix moved one cell for one M1 marker of the written database; sign-off routing 0 violations, DRC 0 judged markers in its draw of 46 windows (19,071 in rules that stock blocks also break), and 0 in 212 of 228 windows over 27 draws | met | runs/closure_sixth.rst, sign-off |
| layers | signals M1-M7, every third M7 track free, power M8-M9 | 601 of 1,801 M7 tracks reserved and free | met | `make check-m7` |
| static IR drop | 2% per rail | 1.59% on VDD (11.1 mV at u_recovery1); 1.69% on VSS (11.8 mV at u_recovery1) | met | sign-off |
| power | reported | 60.60 mW at TT on the workload run (43.22 mW in the macros, 5.70 mW clock, 5.74 mW registers, 5.95 mW other logic) | noted | sign-off |
| cell audit, routed database | zero banned, SLVT <= 25% | zero banned, SLVT 9.6% of logic instances (6,261 of 65,168) | met | `make check-kit` on 6_final.odb |
| mutants | 85% all, 70% control | 29 of 30, 20 of 20; the survivor needs a rollback of the region retired in the same cycle, which the core must not send (runs/bench_review_cases.rst). A fault outside the draw, rtl/record_array.sv line 118 inverted, passes the twelve runs of the testbench and fails the directed testbench (runs/bench_record_known.rst, 367cf11) | met | sign-off, release 1.3, and CI |
| coverage | 90% lines and branches | 100% lines (474), 100% branches (171) | met | same |
| protocol models (Murphi) | pass, each under 5 minutes | 8 configurations pass (longest 212 s), 20 variants fail as expected | met | `make model`, doc/models.rst (57bf76d) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks with --record in `make signoff` from an empty build at fa51e5a, 10 of 10 steps passed; then `--release` in the same checkout, 29 passed with the record compared; signoff/pending empty | met | runs/signoff.csv, runs/closure_sixth.rst |

Six runs led here. The first full sign-off run (runs/signoff_first.rst, e358eb7) failed on
clock slew, data slew, port buffers and eight M9 markers. The first closure run
(runs/closure_first.rst, a357137) cleared all four but left two pins 1.4 ps over the slew limit and
1.5 ps of hold at the fast corner, which the route-fix stage now repairs by threshold swaps. The
second closure run (runs/closure_second.rst, release 1.0) failed only clock-pin slew at TT, on the
wide leaves of gated clocks that the clock-tree stage now cuts. The third closure run
(runs/closure_third.rst) is release 1.1, signed off with 6,470 hold buffers. The fourth
(runs/closure_fourth.rst) is release 1.2, and the fifth (runs/closure_fifth.rst) failed sign-off
on the spares' supply pins and two M1 markers, fixed before the sixth.

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the lock comparison, the
flow through the spares stage, the early sign-off on that database, the floorplan and scan check,
the island check, the cell audit and the self-tests of the project's own checks, with the
testbench, coverage and mutants through the sign-off command beside them, and closes with a line
`N passed, N failed`. `.ci/run` took 6.6 minutes (394 s) with an empty HOME on a clean checkout
of 367cf11, with 8 of 8 passed (8.8 minutes at ec1fc46).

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
| `make bench` | the testbench, every run, then the directed testbench (tests/record_known_tb.sv), on the RTL |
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
- doc/release.rst: the views of release 1.3, how each was checked, and the open items.
- runs/: the runs that decided something, with a table.
