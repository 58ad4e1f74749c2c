Fourth closure run
==================

Run: ``make signoff SIGNOFF_RECORD=1`` in a clean checkout of 226bde4, with the locked limits
beside it and an empty build folder, started at 06:41. The checkout stayed at 226bde4 for the whole
run. Its command step ran the sign-off command with ``--record``, and runs/signoff.csv comes from
that step. The macros have typical-only views, so timing, power and IR drop are estimates.

What changed from the third closure run
---------------------------------------

The RTL, the constraints, the floorplan and the placement are the same, and the placement came out
the same, byte for byte (3_place.odb). The changes are in the stages after it:

- **Scan reorder (flow/pnr/scan_reorder.tcl).** The clock-tree stage now ends with the tree
  (4_1_tree.odb). A new stage reads the chains back from the database, takes them apart and
  stitches them again to follow the tree (4_2_reorder.odb, and build/dft/chains_tree.txt for the
  shift simulation). The stitch at placement stays as it was. doc/plan.rst (Scan) gives the rules.
  The stage checks its own result before it writes: each chain reads back from scan_out to scan_in
  in the new order with no buffer on a link, keeps its length, ends on no synchronizer's first
  stage, and the host chain still begins with its cfg_clk flops and the lockup latch.
- **Hold margin at the tree (flow/pnr/cts_repair.tcl).** The hold repair that followed the tree
  moved to a stage of its own, with a margin of 10 ps in place of 15, set from a measurement on
  the third closure run's database (doc/plan.rst, Hold margins).
- **Setup after hold.** The same stage now repairs setup again if its hold repair leaves setup
  below zero at SS. In this run it did not.
- **Cell kinds.** The leaf-run buffers of the clock tree now count as clock cells (they counted as
  logic in release 1.1, 104 of them).
- **A new machine.** scripts/install_packages.sh installs tcllib, xvfb, xauth and rumur where they
  are missing; .ci/run calls it, and the README names it as the first step. It was tried on this
  machine after ``apt-get remove xvfb xauth rumur``: it installed the three in 7 s, and xvfb-run
  and rumur were back on the path.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ps)
     - TNS slow (ps)
     - Hold slow / fast (ps)
     - Other
   * - clock tree, before repair
     - -269.4
     - -12,236
     - -52.9 / -43.0
     - the third run's tree: core_clk spread 60.5 ps slow, 41.6 ps fast
   * - scan reorder, functional mode
     - -269.4
     - -12,232
     - -55.4 / -45.5
     - hold TNS at the fast corner -33,817 -> -10,312 ps; 248 s
   * - clock tree, after repair
     - +0.1
     - 0
     - +30.0 / +8.5
     - 1,551 hold buffers (6,463 in the third run); 292 s
   * - global route
     - -0.7
     - -0.8
     - +29.0 / +10.0
     - overflow 0; 99 more hold buffers; 755 s
   * - detailed route
     - -0.7 (global-route parasitics)
     - -0.9
     - +29.0 / +10.0
     - 0 violations after the stubborn-tile passes; 505.9 mm of wire (492.0 in the third run); 4,313 s
   * - route-fix, extracted
     - +17.0
     - 0
     - +27.8 / -0.2 before, +3.1 after
     - 0 markers, 10 hold swaps (capturing flops from L to R), no setup swap; 237 s
   * - final
     - +17.0
     - 0
     - +27.8 / +3.1
     - slew 0, capacitance 0; 252 s

The tree stage's hold repair left hold at +8.5 ps in functional mode, under its 10 ps margin, and
global routing brought it to +10.0. On extracted parasitics hold opened at -0.2 ps, and route-fix
took it to +3.1 ps by moving ten capturing flops from the L to the R flavour. The third run had
opened at +2.7 ps with 5 ps more margin at the tree. The tool's lines::

    SCAN stitch  8 chains, 11205 flops, 6049 links between leaves, 3022 into a later leaf (worst 33.7 ps), 4809 losing over 2 ps of hold, wire 18251 um
    SCAN stitch  func  hold endpoints below 0 / 10 ps: shift inputs 2001 / 3663 of 11205, others 629 / 881 of 13650
    SCAN reorder 8 chains, 11205 flops, 1382 links between leaves, 785 into a later leaf (worst 17.8 ps), 1171 losing over 2 ps of hold, wire 37351 um
    SCAN reorder func  hold endpoints below 0 / 10 ps: shift inputs 92 / 559 of 11205, others 641 / 882 of 13650
    CELLS cts logic 54158 clock 2588 hold 1551 setup_repair 20 design_repair 3990 port 1281 tie 470 scan 1 physical 3060 macro 8
    CELLS grt logic 54158 clock 2588 hold 1650 setup_repair 23 design_repair 4112 port 1281 tie 470 scan 1 physical 3060 macro 8
    ROUTE-FIX before repair: slew 0, capacitance 0 violations, setup 17.0 ps slow, hold -0.2 ps fast
    ROUTE-FIX after 10 swaps: slew 0, capacitance 0 violations, setup 17.0 ps slow, hold 3.1 ps fast
    TIMING final slow setup 17.0 tns 0.0 hold 27.8 tns 0.0
    TIMING final fast setup 259.2 tns 0.0 hold 3.1 tns 0.0

Chains
------

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Inverting
     - Scan wire, stitch (um)
     - Scan wire, reordered (um)
   * - 0
     - 1,401
     - yes
     - 2,412.1
     - 3,591.0
   * - 1
     - 1,401
     - yes
     - 2,182.5
     - 5,068.4
   * - 2
     - 1,401
     - yes
     - 1,947.5
     - 4,950.4
   * - 3
     - 1,401
     - yes
     - 1,955.3
     - 4,702.9
   * - 4
     - 1,401
     - yes
     - 2,185.8
     - 5,107.7
   * - 5
     - 1,400 (56 cfg_clk flops, scan_lockup_5, then core_clk)
     - no
     - 2,570.6
     - 4,358.8
   * - 6
     - 1,400
     - no
     - 2,383.8
     - 5,358.4
   * - 7
     - 1,400
     - no
     - 2,094.2
     - 4,213.8

Scan wire is counted from centre to centre, port to port. The lengths and the host chain are the
stitch's; the spread is 0.1% against 10%. Of the 11,204 links between scan elements, 1,382 join two
leaves (6,049 after the stitch), and 785 of those step to a leaf clocked later on average, by at
most 17.8 ps. The routed design has 505.9 mm of wire, 13.9 mm more than the third run.

Cells by kind
-------------

From the CELLS lines of the final stage. The third run counted its 104 leaf-run buffers as logic;
they are moved to the clock kind here.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.1 (third run)
     - This run
     - Cause and what was done
   * - logic
     - 54,158
     - 54,158
     - the netlist
   * - clock tree
     - 2,588
     - 2,588
     - the same tree
   * - hold buffers
     - 6,470
     - 1,650
     - chains reordered to follow the tree, tree-stage margin 15 -> 10 ps
   * - design repair (slew, load, wire length)
     - 4,101
     - 4,112
     - kept, see below
   * - port buffers
     - 1,281
     - 1,281
     - kept, see below
   * - tie cells
     - 470
     - 470
     - kept, see below
   * - setup repair
     - 23
     - 23
     -
   * - lockup latch
     - 1
     - 1
     -
   * - macros
     - 8
     - 8
     -
   * - taps
     - 3,060
     - 3,060
     -
   * - routed cells without fill
     - 72,160
     - 67,351
     -

Hold buffers by the kind of pin at the end of their string (scripts/hold_cells.tcl on each
6_final.odb; a buffer whose string reaches pins of two kinds is counted under both names):

.. list-table::
   :header-rows: 1

   * - Pins fed
     - Release 1.1
     - This run
   * - shift inputs (SI) only
     - 5,005
     - 599
   * - shift inputs and logic
     - 425
     - 16
   * - logic gates
     - 869
     - 907
   * - register data (D)
     - 152
     - 112
   * - macro inputs
     - 18
     - 16
   * - logic and register data
     - 1
     - 0
   * - all
     - 6,470
     - 1,650

The other added kinds stay, each for a reason that this run did not remove:

- **Port buffers** (1,281). Sign-off's port-buffer check wants a buffer at every switching port,
  and there are 1,281 of them.
- **Tie cells** (470). Every one feeds a macro pin that the design holds constant: 384 TIEHI on
  the regfiles' write masks (64 on each of six) and 84 TIELO on unused write-data bits. Each pin has
  a tie of its own because one shared tie had reached 86 loads and 1.5 ns of slew in the first
  placement. Shared ties, one for each run of neighbouring pins on a macro edge, would cut them to
  a few dozen; that changes the placement stage and was not tried in this release.
- **Design repair** (4,112). 3,464 come from repair at placement with a 20% margin on the slew and
  load limits, the rest from the tree and global routing. The margin was set after a plain repair
  left ten pins up to 13% over the slew limit on the first routed database (runs/closure_first.rst).
  The worst slew in this run is 297.1 ps against 320 ps at SS, so part of the margin is unused, but a
  smaller margin was not tried.
Sign-off
--------

The command step of ``make signoff`` ran ``signoff run --record`` on the final database, in
35 minutes::

    PASS  clocks       16 of 16 items passed, 2111 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS midships_stb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clocks slew/func/TT pass 49.969 ps (at most 60), u_slots.slot[82].offset[1]_reg/CLK; 0 of 11206 pins over
    ir drop/VSS pass 1.874 % (at most 2), 13.1 mV at hold11139 (10.827, 34.02)

.. list-table::
   :header-rows: 1

   * - Figure
     - Third closure run, release 1.1
     - This run, release 1.2
   * - verdict
     - PASS
     - PASS
   * - setup, func SS / TT / FF (ps)
     - +10.0 / +166.3 / +249.9
     - +16.0 / +173.5 / +258.4
   * - hold, func SS / TT / FF (ps)
     - +31.9 / +16.4 / +5.0
     - +27.8 / +14.9 / +3.1
   * - shift mode, setup SS / TT / FF (ps)
     - +1,164.6 / +1,194.7 / +1,207.7
     - +1,164.9 / +1,194.8 / +1,208.0
   * - shift mode, hold SS / TT / FF (ps)
     - +31.9 / +16.4 / +5.0
     - +27.8 / +14.9 / +3.1
   * - slew and load
     - none over (worst slew 285.5 ps against 320 at SS)
     - none over (worst slew 297.1 ps against 320 at SS)
   * - clock-pin slew at TT
     - 45.2 ps, none over
     - 50.0 ps, none over
   * - port skew, core_clk at SS / TT / FF (ps)
     - 34.3 / 25.4 / 20.4 (at most 62.5)
     - 32.9 / 24.2 / 20.6
   * - core_clk insertion at the registers, mean SS / TT / FF (ps)
     - 338.4 / 254.1 / 208.2
     - 348.3 / 260.8 / 213.2
   * - DRC, judged / stock-class markers (default draw of 46 windows)
     - 0 / 18,878
     - 0 / 18,941
   * - LVS
     - PASS
     - PASS (0 opens of 64,514 nets, 0 shorts)
   * - static IR drop, VDD / VSS
     - 1.59% / 1.87%
     - 1.59% / 1.87% (11.1 mV at u_recovery1, 13.1 mV at x 10.8 um, y 34.0 um)
   * - power on the workload, TT (mW)
     - 60.59
     - 60.59
   * - cell area, utilisation
     - 9,868.7 um2, 57.8%
     - 9,377.8 um2, 55.4%
   * - routed wire
     - 492.0 mm
     - 505.9 mm

Power at TT on the workload, by part (mW):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1
     - Release 1.2
   * - macros
     - 43.22
     - 43.22
   * - clock network
     - 5.59
     - 5.60
   * - registers
     - 5.71
     - 5.73
   * - other logic
     - 6.08
     - 6.04
   * - all (of which leakage)
     - 60.59 (1.14)
     - 60.59 (1.14)

The 4,820 hold buffers that went away were small and switched seldom, so the power moved by less
than 0.01 mW. Registers and clock rose by 0.02 and 0.01 mW, since the register outputs now also
drive about 19 mm more scan wire (centre to centre).

The same tree read about 10 ps more insertion at SS than in the third run (348.3 against 338.4 ps
mean), and 5 ps more at FF. The tree stage's own figures were the same in both runs, so the
difference arose in routing; its cause was not looked into.

Worst paths, from the sign-off timing tables:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Release 1.1
     - Release 1.2
   * - func, setup at SS
     - +10.0 ps, st_addr_addr[3] to u_slots.slot[15].offset[0]_reg/D
     - +16.0 ps, rg_rollback_region[0] to record1_valid[18]_reg/D
   * - func, hold at FF
     - +5.0 ps, u_commit.merge_line[41]_reg/QN to lw_addr[41]_reg/D
     - +3.1 ps, u_commit.merge_line[19]_reg/QN to lw_addr[19]_reg/D
   * - shift, setup at SS
     - +1,164.6 ps, cfg_rst_n to u_cfg_reset.stage[0]_reg/D
     - +1,164.9 ps, cfg_rst_n to u_cfg_reset.stage[0]_reg/D
   * - shift, hold at FF
     - +5.0 ps, u_commit.merge_line[41]_reg/QN to lw_addr[41]_reg/D
     - +3.1 ps, u_commit.merge_line[19]_reg/QN to lw_addr[19]_reg/D

After ``make signoff``, ``signoff run --release --out build/signoff_release`` ran in the same
checkout, with runs/signoff.csv as the command step had written it, in 42 minutes::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS midships_stb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks
------------------------

``make signoff SIGNOFF_RECORD=1`` ran every step in turn, 3 h 46 min in all, and closed with
``9 passed, 0 failed``::

    signoff: flow PASS (8531 s)
    signoff: command PASS (2124 s)
    signoff: views PASS (865 s)
    signoff: cells PASS (17 s)
    signoff: m7 PASS (114 s)
    signoff: floorplan PASS (35 s)
    signoff: scan PASS (1820 s)
    signoff: xprop PASS (38 s)
    signoff: selftests PASS (36 s)
    9 passed, 0 failed

- **views**: LEF PASS (1,324 pins as in the pin order, VDD and VSS on 5 M8 and 10 M9 straps, 601
  reserved tracks, none under an obstruction or pin), self-test 5 of 5; Liberty PASS with worst
  errors of +14.7 ps (slow), +9.1 ps (typical) and +7.2 ps (fast) against 25 ps, self-test 2 of 2.
- **cells**: zero banned instances, SLVT 5,592 of 64,283 logic instances (8.7%, limit 25%).
- **m7**: 0 of 1,181,989 wire shapes on reserved tracks; self-test 3 of 3.
- **floorplan**: 8 of 8 on the placed database, among them 8 chains of 1,400 or 1,401 flops as
  stitched at placement.
- **scan**: the release netlist with build/dft/chains_tree.txt, the reordered chains. Every chain
  shifted 1,465 bits with none wrong. The self-test cut chain 3 at
  u_records1.record[17].tag[6]_reg and the simulation caught it.
- **xprop**: no unknown control value from cycle 8 to 95 on the RTL and the release netlist; the
  self-test without reset found 144.
- **selftests**: the kit check and the floorplan check each failed on their bad inputs.

DRC coverage
------------

The sign-off deck runs on a draw of 46 of the die's 228 windows (12 columns of 9.6 um by 19 rows of
9.7 um), and the draw favours windows with more signal wires. Beside the command step, 11 further
draws ran on the release database, each on its own (``signoff run signoff/midships_stb.toml --only
drc --seed N -j 3 --out build/drc_seed_N``, N = 1 to 11, 22 to 24 minutes each, three at a time).
Every draw passed. scripts/drc_windows.py reads the window GDS files of each run and gives each its
place: a window's GDS holds every shape that touches its tile enlarged by 0.6 um, whole, so the
tile that leaves the least of the layers' extents outside is the window. It fails on a missing
report, figure or window file and on a window that fits no tile, and was seen to fail on a missing
folder.

.. list-table:: Windows judged, by draw (column, row from the south-west corner)
   :header-rows: 1

   * - Draw
     - New windows
     - Judged so far
     - Judged markers
     - Stock-class markers
     - Windows
   * - default draw
     - 46
     - 46
     - 0
     - 18,941
     - 1,1 1,4 1,5 1,17 2,1 2,5 2,13 2,14 2,15 3,4 3,12 4,8 4,9 4,10 4,18 5,3 5,5 5,12 5,14 6,3 6,5 6,7 6,15 7,3 7,5 7,6 7,9 7,12 7,14 7,15 7,17 8,0 8,3 8,5 8,15 9,4 9,13 9,14 9,16 9,18 10,8 10,15 10,17 11,2 11,8 11,15
   * - seed 1
     - 36
     - 82
     - 0
     - 19,783
     - 0,7 1,5 2,8 2,17 3,8 3,9 3,11 3,12 3,14 3,18 4,1 4,2 4,5 4,9 4,12 4,13 4,14 5,6 5,13 6,2 6,5 6,9 6,10 6,15 7,4 7,8 7,18 8,7 8,9 8,10 8,13 9,5 9,13 10,2 10,4 10,13 10,15 10,16 11,1 11,2 11,4 11,8 11,11 11,13 11,15 11,17
   * - seed 2
     - 31
     - 113
     - 0
     - 20,356
     - 0,18 1,11 2,3 2,7 2,8 2,10 2,15 3,2 3,4 3,5 3,15 4,0 4,11 4,12 4,14 4,17 5,2 5,6 5,7 5,13 5,15 6,12 6,13 6,14 7,0 7,6 7,7 7,15 7,17 8,4 8,5 8,6 8,8 9,1 9,15 10,0 10,4 10,7 10,11 10,13 11,2 11,5 11,7 11,9 11,10 11,15
   * - seed 3
     - 24
     - 137
     - 0
     - 21,236
     - 0,8 0,9 1,8 1,9 1,17 2,0 2,6 2,10 2,13 2,17 3,1 3,5 3,7 3,12 3,13 4,6 4,15 5,14 5,17 6,8 6,18 7,3 7,6 7,10 7,11 7,15 7,18 8,2 8,5 8,6 8,10 8,11 8,13 8,14 9,1 9,5 9,10 10,1 10,9 10,11 10,18 11,4 11,6 11,7 11,13 11,15
   * - seed 4
     - 15
     - 152
     - 0
     - 19,699
     - 1,1 1,14 1,18 2,3 2,10 2,11 3,3 3,5 3,7 3,9 3,11 3,14 3,16 4,1 4,2 4,3 4,8 4,9 4,12 4,17 5,6 5,8 6,7 6,9 6,11 6,18 7,8 7,11 7,14 7,15 8,0 8,2 8,9 8,12 8,17 9,3 9,4 10,1 10,4 10,5 10,7 10,14 11,0 11,7 11,11 11,14
   * - seed 5
     - 13
     - 165
     - 0
     - 20,519
     - 2,4 2,13 2,17 3,3 3,7 3,15 4,2 4,4 4,7 4,8 4,10 4,12 4,13 4,14 5,3 5,4 5,15 5,17 6,2 6,3 6,6 6,11 6,17 7,1 7,2 7,8 7,10 9,13 9,14 9,15 9,17 10,2 10,3 10,5 10,6 10,8 10,11 10,15 11,1 11,3 11,7 11,9 11,10 11,12 11,15 11,17
   * - seed 6
     - 8
     - 173
     - 0
     - 20,567
     - 0,8 1,9 1,18 2,9 2,15 3,1 3,4 3,7 3,8 3,16 4,4 4,6 4,7 4,18 5,5 5,8 5,11 6,1 6,4 6,8 6,11 6,17 6,18 7,0 7,5 7,9 7,13 8,2 8,4 8,8 8,14 8,16 9,13 9,17 10,2 10,6 10,7 10,8 10,11 10,12 10,13 10,14 10,16 11,1 11,15 11,16
   * - seed 7
     - 6
     - 179
     - 0
     - 19,509
     - 1,1 1,8 1,11 1,13 2,6 2,12 2,13 3,14 4,6 4,12 4,18 5,1 5,3 5,5 5,13 6,4 6,6 6,9 6,10 7,2 7,13 7,14 8,3 8,11 8,17 9,0 9,1 9,3 9,5 9,14 9,15 9,18 10,1 10,2 10,3 10,4 10,5 10,9 10,10 10,15 10,18 11,1 11,11 11,16 11,17 11,18
   * - seed 8
     - 5
     - 184
     - 0
     - 20,712
     - 0,7 0,10 1,6 1,17 2,4 2,5 2,6 2,9 2,17 3,7 3,14 3,16 4,4 4,8 4,12 4,14 5,1 5,5 5,7 5,11 5,12 5,16 6,5 6,7 6,16 7,6 7,7 7,8 7,10 7,13 7,16 7,17 8,0 8,4 8,5 8,10 9,1 9,13 9,14 10,1 10,4 10,13 10,18 11,10 11,16 11,17
   * - seed 9
     - 2
     - 186
     - 0
     - 21,584
     - 0,8 0,9 1,9 2,1 2,2 2,3 2,4 2,5 2,9 2,13 3,12 3,15 4,0 4,2 4,6 4,10 4,12 4,16 5,1 5,2 5,3 5,14 6,1 6,4 6,8 6,15 8,5 8,7 8,8 8,9 8,14 9,1 9,15 9,16 9,17 10,2 10,3 10,4 10,5 10,6 10,7 10,8 10,12 10,15 11,6 11,15
   * - seed 10
     - 2
     - 188
     - 0
     - 20,709
     - 0,10 1,2 1,7 1,8 2,4 2,9 2,17 3,12 3,16 4,0 4,1 4,3 4,8 4,12 5,3 5,4 5,5 5,7 5,8 5,12 5,14 6,3 6,14 7,1 7,2 7,3 7,5 7,7 7,13 8,0 8,14 8,16 9,0 9,4 9,15 9,16 10,2 10,3 10,4 10,5 10,8 11,2 11,4 11,5 11,7 11,10
   * - seed 11
     - 4
     - 192
     - 0
     - 20,262
     - 1,16 2,0 2,3 2,14 3,2 3,4 3,5 3,15 3,17 4,3 4,6 4,11 4,15 4,17 5,5 5,6 5,10 5,11 5,17 6,7 6,10 6,13 7,5 7,15 7,16 7,17 7,18 8,1 8,2 8,3 8,5 8,6 8,8 8,11 8,14 9,3 9,4 10,0 10,2 10,9 10,10 11,4 11,6 11,8 11,12 11,18

192 of the 228 windows were judged, none with a marker. The last four draws added 2 to 5 windows
each. The 36 windows never judged are sparse in signal wires, and most of them cover macros or
the die's edges:

- column 0 (x 0 to 9.6 um, the west macros and their edge), rows 0 to 6 and 11 to 17;
- column 9 (x 86.4 to 96.0 um, the commit macros), rows 2, 6 to 9, 11 and 12;
- the south and north edge rows: 1,0 3,0 5,0 6,0 2,18 5,18 8,18;
- elsewhere: 1,3 1,10 1,12 1,15 2,16 3,6 3,10 5,9.

Studies before the run
----------------------

Each study ran the new stages on a copy of the third closure run's placement (3_place.odb of
release 1.1), whose tree is the same as in that run (core_clk spread 60.5 ps slow, 41.6 ps fast).
Figures are at the tree stage, with the placement estimate at the fast corner, before any hold
repair; the margin is 10 ps.

.. list-table:: Chain order after the tree
   :header-rows: 1

   * - Order
     - Links between leaves
     - Scan wire (mm)
     - Shift inputs below 0 / 10 ps
   * - stitch at placement, by location
     - 6,049
     - 18.3
     - 2,001 / 3,663
   * - leaves in bands of 10 ps of arrival, latest first, nearest leaf within a band
     - 1,382
     - 36.5
     - 282 / 832
   * - the same, leaves within a band from south to north
     - 1,382
     - 39.3
     - 346 / 871
   * - a walk down the clock tree, nearest branch first
     - 1,381
     - 68.5
     - 15 / 82
   * - nearest leaf plus 3 um per ps of predicted loss (chosen)
     - 1,382
     - 37.4
     - 92 / 559
   * - nearest leaf plus 10 um per ps of predicted loss
     - 1,382
     - 43.0
     - 42 / 430

The bands kept links between leaves downhill in mean arrival, but 507 of the links that still
lacked hold went uphill by a median of only 2 ps, and 356 went downhill. None of the links inside a
leaf lacked hold. The loss comes from the derates: below the last common net of two leaves the
launch path is timed 5% early and the capture path 5% late, with no common-path credit there, so two
leaves that part near the root lose up to 18 ps even at equal mean arrival. The walk down the tree
keeps neighbours on close branches and shows the effect most clearly, but its chains wander and
need almost four times the stitch's wire. The chosen order puts the predicted loss into the cost of
each step. Its weight prices a hold buffer (about 10 ps at the fast corner) at 30 um of scan wire;
at 10 um per ps the chains gained another 129 shift inputs for 5.7 mm more wire.

With the band order, the cts-repair stage on that copy inserted 1,830 hold buffers (6,463 in
release 1.1 at a 15 ps margin) and ended at setup +0.1 ps slow, hold +8.5 ps fast.

The hold margin stack was measured on the third run's database (scripts/hold_stack.tcl on
4_cts.odb, 88 s; scripts/hold_stack_compare.py against the sign-off tables at FF). Run with
HOLD_STACK_SPEF on the routed database, the same script matched sign-off's slacks on all 24,111
endpoints within 0.66 ps, which checks the method. doc/plan.rst (Hold margins) gives the figures
and the derivation. The comparison was seen to fail on bad input: a sign-off table cut at 6 MB
gives ``no end record, the file is cut short``, a tree-stage table cut short gives ``5 fields in
place of 9``, and a missing database or directory stops both scripts.
