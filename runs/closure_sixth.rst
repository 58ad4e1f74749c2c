Sixth closure run, release 1.3
==============================

Run: ``make signoff SIGNOFF_RECORD=1`` in a clean checkout of fa51e5a, with the locked limits
beside it and an empty build folder, started at 00:00. The checkout stayed at fa51e5a for the
whole run. All ten steps passed, and the command step gave SIGNOFF PASS with ``--record``, so
this database is release 1.3. The macros have typical-only views, so timing, power and IR drop are
estimates.

What changed from the fifth closure run
---------------------------------------

- **Rollback clear mask (rtl/region_ctrl.sv, 4916cfd).** A rollback of a region that opened more
  than SLOTS past the oldest held store cleared the oldest held stores, because the slot range from
  the oldest store to the region's first number wraps past SLOTS. Such a region holds no store, so
  the clear mask is now empty. The retire's range had the same form: a region of more than SLOTS
  numbers is now never complete. The locked testbench's ``test=rollback`` ends with that case
  (``far_region_rollback``). On the old RTL it failed (``BENCH FAIL stuck offer: 1 model errors, 2
  test errors``), and with the mend ``make bench`` passes 12 of 12.
- **Pin-skew allowance (flow/constraints/func.sdc, fa51e5a).** The integration notes let the chip
  deliver core_clk and cfg_clk up to 20 ps apart. Paths between the two clocks now carry that on
  top of the block's own uncertainty (hold 30 ps, setup 60 ps), so hold repair and sign-off hold
  every crossing to it.
- **Spare supplies (7b6fc31) and route-fix (8e0ac06).** The two fixes that the fifth run's
  sign-off called for: the spares stage joins the supplies before it marks the spare gates
  dont_touch, and route-fix checks the written routed database again in eight strips.

The outline, the pins, the floorplan, the spares and the scan chains' lengths are unchanged.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ps)
     - Hold slow / fast (ps)
     - Other
   * - placement (estimate, ideal clocks)
     - +19.8
     - not timed
     - 1,053 spares and 162 spare ties; 32 ties on macro pins; 33 s
   * - clock tree, before repair
     - -266.4
     - -57.1 / -41.7
     - 2,561 clock cells; 293 s
   * - scan reorder, functional mode
     - -266.4
     - -41.9 / -38.0
     - 139 s
   * - clock tree, after repair
     - +12.3
     - +15.9 / +7.8
     - 950 hold buffers; 131 s
   * - global route
     - -5.0
     - +26.8 / +8.5
     - overflow 0; 124 more hold buffers; 423 s
   * - detailed route
     - -3.2 (global-route parasitics)
     - +26.8 / +8.1
     - 0 violations in the router's report; 505.5 mm of wire; 2,144 s
   * - route-fix, extracted
     - +17.5
     - +12.3 / +4.2
     - no repair needed; one M1 marker moved and routed again; 2,050 s
   * - final
     - +17.5
     - +12.3 / +4.2
     - slew 0, capacitance 0; 134 s

The flow step took 104 minutes (6,229 s, synthesis to views), against 152 in the fifth run, on a
machine with the same core count, with CI beside it for its first seven minutes. Route-fix's lines::

    ROUTE-FIX 0 markers in 5_route_drc.rpt
    ROUTE-FIX 1 M1 markers between two objects in 5_2_check_drc.*.rpt
    ROUTE-FIX before repair: slew 0, capacitance 0 violations, setup 17.5 ps slow, hold 4.2 ps fast
    ROUTE-FIX Corner Spacing on M1 at (75.798, 150.445): _58664_ (A2O1A1Ixp33_ASAP7_75t_R) moved -0.054 um
    ROUTE-FIX 1 cells moved, 5 nets to route again
    ROUTE-FIX 0 M1 markers between two objects left in 5_2_check_drc_after.*.rpt
    CELLS final logic 54456 clock 2561 hold 1594 setup_repair 1 design_repair 4034 port 1274 tie 32 spare 1053 spare_tie 162 scan 1 physical 307129 macro 8

The router's own report again held no marker, and the check of the written database found one
M1 marker beside an A2O1A1Ixp33, as in the fifth run. Route-fix moved that cell by one site and
the check after the new routing found none.

Cells by kind
-------------

From the CELLS lines of the final stage.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.2 (fourth run)
     - Fifth run
     - This run
   * - logic
     - 54,158
     - 54,158
     - 54,456
   * - clock tree
     - 2,588
     - 2,588
     - 2,561
   * - hold buffers
     - 1,650
     - 1,640
     - 1,594
   * - design repair (slew, load, wire length)
     - 4,112
     - 4,093
     - 4,034
   * - port buffers
     - 1,281
     - 1,281
     - 1,274
   * - tie cells on macro pins
     - 470
     - 32
     - 32
   * - setup repair
     - 23
     - 26
     - 1
   * - lockup latch, macros, taps
     - 1, 8, 3,060
     - 1, 8, 3,060
     - 1, 8, 3,060
   * - routed cells without fill and spares
     - 67,351
     - 66,887
     - 67,021
   * - spare cells, spare tie cells
     - 0, 0
     - 1,053, 162
     - 1,053, 162

The 1,215 spares and spare ties leak 0.115 uW at TT, summed by OpenSTA (``sta::instance_power``
with the kit's TT Liberty) over the ``spare_*`` instances of 6_final.odb, as in the fifth run.

The netlist holds 298 more logic cells than release 1.2's, and sign-off's synthesis count rose
from 56,647 to 56,973. The RTL change adds two range compares to the region control, and we did
not break the rest of the difference down by cone. The spares are 1.93% of the 54,456 placed logic
cells.

The island check on both databases (step spares)::

    PASS count: 1053 spares for 54456 logic cells, 1.93% (1% to 2%)
    PASS spread: worst 13.42 um at (114.16, 28.48) from spare_i17_dff0, limit 15.0 um, 135478 points on 931 rows, 162 spare flops
    PASS tied: 2349 spare inputs on their own island's tie nets, 162 tie cells
    PASS chains: 162 spare flops with tied clocks, no spare on the 11755 scan nets
    PASS dont_touch: 891 spare gates dont_touch, 162 spare flops not
    check-spares-selftest: the floating input spare_i00_aoi0/A1 was caught

Sign-off
--------

The command step ran ``signoff run --record`` on the final database, in 18 minutes, beside the own
checks::

    PASS  grid         7 of 7 items passed, 96 s
    PASS  slack        36 of 36 items passed, 285 s
    PASS  routing      6 of 6 items passed, 1073 s
    SIGNOFF PASS midships_stb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Fifth run
     - This run
   * - verdict
     - PASS
     - FAIL (grid, ir, routing)
     - PASS
   * - setup, func SS / TT / FF (ps)
     - +16.0 / +173.5 / +258.4
     - +7.2 / +166.8 / +252.0
     - +17.8 / +213.1 / +313.8
   * - hold, func SS / TT / FF (ps)
     - +27.8 / +14.9 / +3.1
     - +29.1 / +12.3 / +0.8
     - +12.7 / +4.9 / +4.3
   * - shift mode, setup SS / hold FF (ps)
     - +1,164.9 / +3.1
     - +1,164.1 / +0.8
     - +1,148.4 / +5.1
   * - slew and load
     - none over (worst slew 297.1 ps at SS)
     - none over (worst slew 304.7 ps at SS)
     - none over (worst slew 285.0 ps at SS, place5997/A)
   * - clock-pin slew at TT
     - 50.0 ps
     - 47.6 ps
     - 38.6 ps
   * - port skew, core_clk at SS / TT / FF (ps, at most 62.5)
     - 32.9 / 24.2 / 20.6
     - 34.3 / 25.1 / 21.3
     - 51.9 / 37.7 / 30.5
   * - core_clk / cfg_clk insertion at the registers, mean at SS (ps)
     - 348.3 / 340.4
     - 347.6 / not read
     - 333.1 / 338.2
   * - DRC, judged / stock-class markers (default draw of 46 windows)
     - 0 / 18,941
     - 0 / 19,042
     - 0 / 19,071
   * - LVS
     - PASS
     - PASS
     - PASS (0 opens of 64,342 nets, 0 shorts)
   * - static IR drop, VDD / VSS
     - 1.59% / 1.87%
     - not measured
     - 1.59% / 1.69%
   * - power on the workload, TT (mW)
     - 60.59
     - 60.58
     - 60.60 (60.605)
   * - cell area, utilisation
     - 9,377.8 um2, 55.4%
     - 9,484.1 um2, 55.9%
     - 9,500.9 um2, 56%
   * - routed wire
     - 505.9 mm
     - 506.1 mm
     - 505.5 mm

Power at TT on the workload, by part (mW): macros 43.22, clock network 5.70, registers 5.74, other
logic 5.95, of which leakage 1.14. The total is 0.005 mW over this release's target of 60.6 mW.
The clock network reads 0.12 mW more than in the fifth run, on a tree of 2,561 cells against
2,588, and other logic 0.11 mW less. We did not analyse the difference further, and no run was
spent to win the 0.005 mW back.

Worst paths, from the sign-off timing items:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - This run
   * - func, setup at SS
     - +17.8 ps, st_addr_seq[0] to u_slots.slot[28].u_field_gate.u_icg/ENA
   * - func, hold at FF
     - +4.3 ps, scan_in[5] to s_axi_rdata[5]_reg/SI (core_clk budget into cfg_clk, 30 ps uncertainty)
   * - shift, setup at SS
     - +1,148.4 ps, core_rst_n to u_core_reset.stage[0]_reg/D
   * - shift, hold at FF
     - +5.1 ps, rg_retire_end[7] to retire_limit[7]_reg/D

Port skew at SS rose from 34.3 to 51.9 ps (limit 62.5). The port registers' mean arrival is
333.1 ps and the earliest, u_records1.record[31].pos[5]_reg, is clocked at 281.2 ps. The tree of
this run spreads its registers from 276.9 to 357.9 ps at SS (311.1 to 375.5 in the fifth run),
with a shorter trunk (303.6 ps mean against 318.5). scripts/clock_insertion.tcl with sign-off's SS
parasitics::

    INSERTION 11149 registers, mean 333.1 ps (sign-off method 333.1), min 276.9 max 357.9
    INSERTION mean trunk 303.6 ps, leaf cell 27.4 ps, leaf wire 2.1 ps
    INSERTION 57 registers, mean 338.2 ps (sign-off method 338.2), min 334.4 max 390.9     (cfg_clk)

Clock crossings
---------------

scripts/clock_crossing.tcl, one session a corner, on 6_final.odb with sign-off's parasitics of
that corner. The slacks already carry the 20 ps allowance (30 ps hold and 60 ps setup uncertainty
between the clocks)::

    CROSSING fast core_clk->cfg_clk all setup +572.3 ps (s_axi_rdata[5]_reg/SI) hold +4.3 ps (s_axi_rdata[5]_reg/SI)
    CROSSING fast core_clk->cfg_clk registers setup +984.6 ps (s_axi_rdata[9]_reg/D) hold +5.3 ps (s_axi_rdata[10]_reg/D)
    CROSSING fast cfg_clk->core_clk all setup +862.2 ps (counters[156]_reg/D) hold +11.9 ps (counters[97]_reg/D)
    CROSSING slow core_clk->cfg_clk all setup +501.3 ps (s_axi_rdata[5]_reg/SI) hold +12.7 ps (s_axi_rdata[5]_reg/SI)
    CROSSING slow core_clk->cfg_clk registers setup +780.4 ps (s_axi_rdata[12]_reg/D) hold +28.6 ps (s_axi_rdata[16]_reg/D)
    CROSSING slow cfg_clk->core_clk all setup +533.0 ps (u_commit.line_closed_reg/D) hold +85.0 ps (counters[1]_reg/D)

The fast corner's figure equals sign-off's worst hold, on the same path. A first version of the
script read the SDC before the parasitics, so the port budgets took the clock's arrival without
them, and read -1.6 ps on that path. It now reads the parasitics, the SDC and the parasitics again,
as the views sessions do. At the fast corner 950 hold buffers went in at the tree stage, against
1,551 in the fifth run, and 124 more at global route.

The shift SDC has no such term, so sign-off times shift mode without the allowance. The same script
with a scratch copy of the shift SDC that adds the four uncertainty lines read::

    CROSSING fast core_clk->cfg_clk all setup +5817.5 ps (s_axi_rdata[5]_reg/SI) hold +5.3 ps (s_axi_rdata[10]_reg/D)
    CROSSING fast cfg_clk->core_clk all setup +4762.2 ps (u_core_reset.stage[0]_reg/SI) hold +12.0 ps (counters[97]_reg/D)
    CROSSING slow core_clk->cfg_clk all setup +5744.6 ps (s_axi_rdata[5]_reg/SI) hold +21.4 ps (s_axi_rdata[5]_reg/SI)
    CROSSING slow cfg_clk->core_clk all setup +4512.6 ps (u_core_reset.stage[0]_reg/SI) hold +85.0 ps (counters[1]_reg/D)

So both modes meet hold with the allowance on this database, functional mode by sign-off and
shift mode by this script alone.

Own checks
----------

``make signoff`` passed its ten steps in 8,256 s::

    signoff: flow PASS (6229 s)
    signoff: command PASS (1082 s)
    signoff: views PASS (502 s)
    signoff: cells PASS (7 s)
    signoff: m7 PASS (45 s)
    signoff: floorplan PASS (12 s)
    signoff: spares PASS (14 s)
    signoff: scan PASS (1412 s)
    signoff: xprop PASS (21 s)
    signoff: selftests PASS (14 s)

The cell audit read SLVT 6,261 of 65,168 logic instances (9.6%, limit 25%), the M7 check 0 shapes
on the reserved tracks, the LEF check 1,324 pins in place and 601 tracks open, and the Liberty
check worst errors of +16.5, +7.6 and +5.6 ps at slow, typical and fast (tolerance 25 ps). The
shift simulation shifted 1,465 bits through each chain with none wrong, and the four-state reset
simulation found no unknown control value from cycle 8 to 95 on the RTL and on the netlist. Each
self-test failed on its bad input.

DRC coverage
------------

Beside the own checks and the release check, ``signoff run --only drc --seed N -j 3`` ran on the
release database, two draws at a time, each with its own --out, for seeds 1 to 26. With the
default draw of the command step, scripts/drc_windows.py joined them::

    run                      windows  new union judged  stock  drc
    signoff_record                46   46    46      0  19071  pass
    drc_seed_1                    46   35    81      0  19892  pass
    drc_seed_6                    46    9   173      0  20944  pass
    drc_seed_14                   46    3   202      0  20191  pass
    drc_seed_19                   46    0   208      0  20604  pass
    drc_seed_26                   46    1   212      0  18736  pass
    judged 212 of 228 windows; map, north at the top (# judged, . not):
      row 18 ############
      row 15 .###########
      row 12 .########.##
      row 11 .########.##
      row  9 #########.##
      row  6 .########.##
      row  4 .###########
      row  2 .###########
      row  1 .###########
      row  0 .####..#####

(Rows that are all judged, and most draws, are left out here.) Every draw passed, with no judged
marker and 18,248 to 21,359 markers in the rules that stock blocks also break. Of the 36 windows
that release 1.2 left, 20 are judged. The 16 left are column 0 rows 0, 1, 2, 4, 6 and 11 to 15 over
the west macros, column 9 rows 6, 9, 11 and 12 over the commit macros, and columns 5 and 6 of row
0 at the south edge. Neither stop rule was met: the last 12 draws (seeds 15 to 26) still added 10
windows. The draws stopped at hand-in, after 27 draws. The draw of seed 8 held a window whose via
stack reached 0.3 um past the assumed margin, which stopped drc_windows.py until it placed such a
window by the least outside (449a700).

Design-repair margin
--------------------

scripts/repair_stack.tcl on this run's 3_place.odb (placement estimate) and 6_final.odb (sign-off's
SS parasitics), joined by scripts/repair_stack_compare.py::

    nets: placement 57664, sign-off 59338, joined 48018 (70 with the driver resized)
    load capacitance: largest growth near the limit 1.043, so a margin of 4.1% just holds it
    worst load-pin slew: within 40% of the limit   141   0.988   1.153   1.292   1.323
    largest growth near the limit 1.323, so a margin of 24.4% just holds it, 29.4% with 5 points of reserve
      margin    over (1-m) at sign-off   of which within it at placement
          20%                        12                                12

At 20% twelve nets end above 80% of their limits and none above the limit. The fifth run's
database asked for 21.9%. The implementation plan (Design-repair margin) gives the
table and why the margin stays at 20% in this release.

Spare flop joined to a leaf
---------------------------

scripts/spare_join_trial.tcl on this run's 6_final.odb with sign-off's SS and FF parasitics, each
of the 162 spare flops joined in memory to its nearest free-running core_clk leaf, one at a time::

    JOIN tree SS 11149 registers, arrival min 276.9 mean 333.1 max 357.9 ps
    JOIN tree FF 11149 registers, arrival min 169.2 mean 203.8 max 222.7 ps
    JOIN summary distance um                               min    0.24 mean    3.12 max   12.78
    JOIN summary others' arrival change, largest, ps       min   +0.23 mean   +0.61 max   +2.69
    JOIN summary leaf driver slew change ps                min   +0.32 mean   +0.91 max   +3.18
    JOIN summary skew against the leaf mean, SS, ps        min   -0.70 mean   +0.17 max   +3.30
    JOIN summary skew against the leaf mean, FF, ps        min   -0.78 mean   +0.17 max   +3.07
    JOIN summary FF arrival over the earliest register ps  min   27.71 mean   39.04 max   53.98

Against the fifth run (other registers at most 2.44 ps, new flop -1.0 to +2.3 ps of the leaf mean,
9 to 34 ps after the earliest register at FF), the release's tree spreads its registers wider, so
a joined flop arrives later against the earliest one, and its data cone needs hold timing at FF.
