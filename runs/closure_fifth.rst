Fifth closure run
=================

Run: ``make signoff SIGNOFF_RECORD=1`` in a clean checkout of 5e17de7, with the locked limits
beside it and an empty build folder, started at 12:34. The checkout stayed at 5e17de7 for the
whole run. The flow and every own check passed, but the command step gave SIGNOFF FAIL on three
checks, so this run is not a release. The macros have typical-only views, so timing, power and IR
drop are estimates.

What changed from the fourth closure run
----------------------------------------

The RTL, the constraints, the outline, the pins and the scan chains' lengths are the same. The
changes are in placement:

- **Spare-cell islands (flow/pnr/spares.tcl).** A stage between global and detailed placement
  places 81 islands of 13 spare cells and their two tie cells (doc/plan.rst, Spare cells).
- **Shared tie cells (flow/pnr/ties.tcl).** The place stage gives one tie to each run of at most 16
  neighbouring macro pins that the design holds constant, in place of one tie to each pin.
- **Island check (scripts/check_spares.tcl).** It holds the placed and the final database to the
  plan, runs in CI on the placed database with its self-test, and is a step of ``make signoff``.
- **make signoff.** The command step now runs beside the own checks, which stay in series, so the
  whole run takes about as long as the flow plus the longest of the two.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ps)
     - Hold slow / fast (ps)
     - Other
   * - placement (estimate, ideal clocks)
     - -6.7
     - not timed
     - 1,053 spares and 162 spare ties placed fixed before legalization; 32 ties on macro pins
   * - clock tree, before repair
     - -272.9
     - -51.3 / -43.1
     - the same tree as release 1.2: core_clk mean 343.6 ps at SS (estimate)
   * - scan reorder, functional mode
     - -272.9
     - -55.4 / -45.5
     - 1,380 links between leaves (1,382 in release 1.2); 322 s
   * - clock tree, after repair
     - +0.4
     - +19.8 / +7.7
     - 1,551 hold buffers (as in release 1.2); 360 s
   * - global route
     - -1.9
     - +21.6 / +10.0
     - overflow 0; 89 more hold buffers; 1,092 s
   * - detailed route
     - +0.2 (global-route parasitics)
     - +21.6 / +10.0
     - 0 violations in the router's report; 506.1 mm of wire (505.9 in release 1.2); 4,648 s
   * - route-fix, extracted
     - -7.1 before, +5.4 after
     - +29.1 / -6.1 before, +0.8 after
     - 3 setup swaps (R to L), 23 hold swaps (capturing flops L to R); 211 s
   * - final
     - +5.4
     - +29.1 / +0.8
     - slew 0, capacitance 0; 246 s

Extracted setup opened 7.1 ps short and hold 6.1 ps short at the fast corner, both worse than in
release 1.2 (-0.2 ps of hold), and route-fix closed both by threshold swaps. The tool's lines::

    SPARES 81 islands (70 on the lattice, 5 for gaps, 6 where the load ports and store check lie)
    SPARES 1053 spare cells, 1.94% of 54166 logic cells, 162 tie cells
    SPARES worst reach 13.3 um to a spare flop at 114.03,56.294999999999995, from 67314 points of the standard-cell area
    TIES 32 tie cells after sharing
    CELLS place logic 54158 clock 0 hold 0 setup_repair 0 design_repair 3464 port 1281 tie 32 spare 1053 spare_tie 162 scan 1 physical 3060 macro 8
    ROUTE-FIX before repair: slew 0, capacitance 0 violations, setup -7.1 ps slow, hold -6.1 ps fast
    ROUTE-FIX after 26 swaps: slew 0, capacitance 0 violations, setup 5.4 ps slow, hold 0.8 ps fast
    CELLS final logic 54158 clock 2588 hold 1640 setup_repair 26 design_repair 4093 port 1281 tie 32 spare 1053 spare_tie 162 scan 1 physical 307634 macro 8

The stage counts 54,166 logic cells because the netlist's three tie cells count as logic until the
place stage replaces them by the shared ties. The island check counts the 54,158 of the placed
database.

Cells by kind
-------------

From the CELLS lines of the final stage.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.2 (fourth run)
     - This run
     - Cause
   * - logic
     - 54,158
     - 54,158
     - the netlist
   * - clock tree
     - 2,588
     - 2,588
     - the same tree
   * - hold buffers
     - 1,650
     - 1,640
     -
   * - design repair (slew, load, wire length)
     - 4,112
     - 4,093
     - margin kept at 20% (doc/plan.rst, Design-repair margin)
   * - port buffers
     - 1,281
     - 1,281
     -
   * - tie cells on macro pins
     - 470
     - 32
     - one tie to each run of up to 16 neighbouring pins
   * - setup repair
     - 23
     - 26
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
   * - routed cells without fill and spares
     - 67,351
     - 66,887
     -
   * - spare cells
     - 0
     - 1,053
     - 81 islands
   * - spare tie cells
     - 0
     - 162
     - two TIELOx1 an island

Spare cells
-----------

.. list-table:: Spares by cell
   :header-rows: 1

   * - Cell
     - Count
     - Leakage at TT (uW)
   * - DFFHQNx2_ASAP7_75t_R
     - 162
     - 0.0455
   * - INVx1_ASAP7_75t_R
     - 162
     - 0.0086
   * - BUFx3_ASAP7_75t_R
     - 81
     - 0.0162
   * - NAND2xp5_ASAP7_75t_R
     - 162
     - 0.0044
   * - NOR2xp67_ASAP7_75t_R
     - 81
     - 0.0058
   * - AOI21xp5_ASAP7_75t_R
     - 81
     - 0.0051
   * - AOI22xp5_ASAP7_75t_R
     - 81
     - 0.0044
   * - OAI21xp5_ASAP7_75t_R
     - 81
     - 0.0035
   * - OAI22xp5_ASAP7_75t_R
     - 81
     - 0.0044
   * - XOR2x1_ASAP7_75t_R
     - 81
     - 0.0167
   * - TIELOx1_ASAP7_75t_R (spare ties)
     - 162
     - 0.0003
   * - all
     - 1,215
     - 0.115

The spares are 1.94% of the 54,158 placed logic cells. The leakage is summed by OpenSTA over the
``spare_*`` instances of 6_final.odb with the kit's TT Liberty, since the sign-off power report
does not give it by instance. It is about a ten-thousandth of the block's 1.14 mW of leakage.

The island check on both databases of this run (``make check-spares``, step spares of ``make
signoff``)::

    PASS count: 1053 spares for 54158 logic cells, 1.94% (1% to 2%)
    PASS mix: 81 islands as planned, each with DFFHQNx2_ASAP7_75t_R x 2, INVx1_ASAP7_75t_R x 2, ...
    PASS spread: worst 13.42 um at (114.16, 28.48) from spare_i15_dff0, limit 15.0 um, 135478 points on 931 rows, 162 spare flops
    PASS tied: 2349 spare inputs on their own island's tie nets, 162 tie cells
    PASS open: 1053 spare outputs open
    PASS chains: 162 spare flops with tied clocks, no spare on the 11750 scan nets
    PASS dont_touch: 891 spare gates dont_touch, 162 spare flops not

Its self-test, on a copy of the placed database with one spare input cut from its tie, failed on
exactly that item (``FAIL tied``). doc/spares.png shows the islands.

Sign-off
--------

The command step ran ``signoff run --record`` on the final database, in 35 minutes::

    FAIL  grid         6 of 7 items passed, 728 s
            fail pins: 1782 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_i06_aoi0/VDD, ...
    ERROR ir           0 of 1 items passed, 1908 s
            error run: the current of spare_i06_aoi0, spare_i47_nand1, spare_i45_oaii0 and 888 more cannot be counted, since their supply pins are on no supply net
    FAIL  routing      5 of 6 items passed, 2106 s
            fail rules/Metal_Spacing/M1: 2 in .../signoff/routing/violations.txt: _15789_ and _15790_ at 61.979 20.471 um, _15789_ and inst:_57428_ at 61.954 20.476 um
    SIGNOFF FAIL midships_stb (not signed off): 25 passed; failed: grid, routing, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Causes and fixes:

- **grid and ir.** The spares stage made the 891 spare gates dont_touch before it called
  global_connect, which leaves a dont_touch instance as it is (ODB-0383), so their VDD and VSS pins
  joined no net. The spare flops, which are not dont_touch, and the ties were joined. The stage now
  joins the supplies first (7b6fc31). On the CI placement the fixed stage left 0 supply pins
  unconnected, against 1,782 in this run's 6_final.odb.
- **routing.** Two M1 spacing markers between the pins of an A2O1A1Ixp33 (_57428_) and the wire of
  the net it drives, in a dense patch of the records' logic far from any island. The router's own
  last report held none, but ``drt::check_drc`` on this run's 5_route.odb finds both, and sign-off
  counts them. The same check finds 746 other markers on M2 to M6 of classes that stock blocks also
  carry, which sign-off passes. Route-fix now runs that check on the written database and treats
  each M1 marker between two objects like a router marker: a cell beside it moves along its row
  and its nets are routed again. After the new routing it checks the written database once more.
  One check of the whole die grew past 35 GB and was stopped (a first one beside the next build's
  routing was killed out of memory), so the check runs in eight strips of the die, each in a
  session of its own, which peaked at 11 GB.

Structure, equivalence, crossings and the RTL comparison passed with the tied spares in place, so
sign-off needs no entry for them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - This run
   * - verdict
     - PASS
     - FAIL (grid, ir, routing)
   * - setup, func SS / TT / FF (ps)
     - +16.0 / +173.5 / +258.4
     - +7.2 / +166.8 / +252.0
   * - hold, func SS / TT / FF (ps)
     - +27.8 / +14.9 / +3.1
     - +29.1 / +12.3 / +0.8
   * - shift mode, setup SS / TT / FF (ps)
     - +1,164.9 / +1,194.8 / +1,208.0
     - +1,164.1 / +1,194.4 / +1,207.4
   * - shift mode, hold SS / TT / FF (ps)
     - +27.8 / +14.9 / +3.1
     - +29.1 / +12.3 / +0.8
   * - slew and load
     - none over (worst slew 297.1 ps against 320 at SS)
     - none over (worst slew 304.7 ps against 320 at SS, _96412_/A2)
   * - clock-pin slew at TT
     - 50.0 ps, none over
     - 47.6 ps, none over
   * - port skew, core_clk at SS / TT / FF (ps)
     - 32.9 / 24.2 / 20.6 (at most 62.5)
     - 34.3 / 25.1 / 21.3
   * - core_clk insertion at the registers, mean SS / TT / FF (ps)
     - 348.3 / 260.8 / 213.2
     - 347.6 / 261.0 / 214.3
   * - DRC, judged / stock-class markers (default draw of 46 windows)
     - 0 / 18,941
     - 0 / 19,042
   * - LVS
     - PASS
     - PASS (0 opens of 64,211 nets, 0 shorts)
   * - static IR drop
     - 1.59% / 1.87%
     - not measured (error above)
   * - power on the workload, TT (mW)
     - 60.59
     - 60.58
   * - cell area, utilisation
     - 9,377.8 um2, 55.4%
     - 9,484.1 um2, 55.9%
   * - routed wire
     - 505.9 mm
     - 506.1 mm

Power at TT on the workload, by part (mW):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.2
     - This run
   * - macros
     - 43.22
     - 43.22
   * - clock network
     - 5.60
     - 5.58
   * - registers
     - 5.73
     - 5.73
   * - other logic
     - 6.04
     - 6.06
   * - all (of which leakage)
     - 60.59 (1.14)
     - 60.58 (1.14)
   * - spares and their ties (leakage only, above)
     - none
     - 0.000115

Worst paths, from the sign-off timing tables:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Release 1.2
     - This run
   * - func, setup at SS
     - +16.0 ps, rg_rollback_region[0] to record1_valid[18]_reg/D
     - +7.2 ps, st_addr_addr[4] to u_slots.slot[15].offset[1]_reg/D
   * - func, hold at FF
     - +3.1 ps, u_commit.merge_line[19]_reg/QN to lw_addr[19]_reg/D
     - +0.8 ps, record1_alloc_tag[6]_reg/QN to u_records1.record[58].tag[6]_reg/D
   * - shift, setup at SS
     - +1,164.9 ps, cfg_rst_n to u_cfg_reset.stage[0]_reg/D
     - +1,164.1 ps, cfg_rst_n to u_cfg_reset.stage[0]_reg/D
   * - shift, hold at FF
     - +3.1 ps, u_commit.merge_line[19]_reg/QN to lw_addr[19]_reg/D
     - +0.8 ps, record1_alloc_tag[6]_reg/QN to u_records1.record[58].tag[6]_reg/D

Setup at SS lost 8.8 ps and hold at FF 2.3 ps against release 1.2. The islands sit fixed among
the logic, and the ports' paths to the slot registers (st_addr_addr to the slot offsets) are a
little longer. Both are still at or above zero.

Design-repair margin
--------------------

scripts/repair_stack.tcl ran on this run's 3_place.odb with the placement estimate and on its
6_final.odb with sign-off's SS parasitics (build/signoff/parasitics/SS.spef, which gave the same
table as the flow's own slow SPEF), and scripts/repair_stack_compare.py joined them::

    nets: placement 57417, sign-off 59168, joined 47569 (109 with the driver resized)
    dropped: placement only 1, sign-off only 1752, other driver 0, other loads 9847
    worst load-pin slew: within 40% of the limit   147   0.991   1.127   1.252   1.281
    largest growth near the limit 1.281, so a margin of 21.9% just holds it, 26.9% with 5 points of reserve
    load capacitance: largest growth near the limit 1.062, so a margin of 5.9% just holds it

doc/plan.rst (Design-repair margin) gives the table and the reasoning. The margin stays at 20%.
Release 1.2's database was no longer at hand, so the measurement is on this build only.

Clock insertion
---------------

Release 1.2 read core_clk insertion at SS 9.9 ps higher than release 1.1 on the same tree (348.3
against 338.4 ps mean). The databases and reports of both runs were on a machine that has since
been replaced, and were not kept, so where those 10 ps arose can no longer be read from them. We
compared this run with release 1.2 instead. scripts/clock_insertion.tcl on this run's databases::

    INSERTION 11149 registers, mean 343.6 ps (sign-off method 343.6), min 306.5 max 367.1     (4_cts.odb, estimate)
    INSERTION 11149 registers, mean 347.6 ps (sign-off method 347.6), min 311.1 max 375.5     (6_final.odb, slow SPEF)
    INSERTION mean trunk 318.5 ps, leaf cell 27.3 ps, leaf wire 1.8 ps

The tree stage reads 343.6 ps, and sign-off 347.6 ps (348.3 in release 1.2). The trunk's wire
capacitance grew from 3,500 to 3,606 fF between the estimate and extraction, the leaves' fell from
4,879 to 4,576 fF, and the port net core_clk reads 17.2 fF of wire on M4 and M5 (16.7 fF
estimated). The 4 ps that this run gained between the tree and sign-off are spread over the trunk
stages, none over 1.5 ps. So this run's insertion is within 0.7 ps of release 1.2's at SS and 1.1
ps at FF, and the step of about 10 ps lies between releases 1.1 and 1.2. A first reading of both
databases, made with the same script before they were lost, put that step in routing rather than
in the tree (the tree stage read the same mean in both), mostly on the port net, whose coupling
capacitance had grown. Its tables were not kept, so it rests on that one reading.

Spare flop joined to a leaf
---------------------------

scripts/spare_join_trial.tcl moves each spare flop's clock pin, one at a time and in memory only,
from its tie net to the nearest free-running core_clk leaf (``clknet_leaf_*_core_clk_regs``; the
104 leaf-run nets and 53 line-buffer leaves behind clock gates are left out), times the tree again
and puts the pin back. On this run's 6_final.odb with sign-off's SS and FF parasitics, the joined
leaf estimated:

.. list-table::
   :header-rows: 1

   * - Distance to the leaf
     - Flops
     - Other registers' arrival change, worst (ps)
     - Driver slew change, worst (ps)
     - New flop against its leaf's mean, SS / FF (ps)
   * - under 2 um
     - 75
     - 0.74
     - 0.91
     - -0.79 to +1.01 / -0.85 to +1.03
   * - 2 to 5 um
     - 53
     - 0.86
     - 1.30
     - -0.91 to +1.03 / -1.00 to +1.06
   * - 5 to 10 um
     - 30
     - 2.05
     - 2.30
     - -0.57 to +1.56 / -0.64 to +1.57
   * - over 10 um
     - 4
     - 2.44
     - 3.12
     - +0.37 to +2.28 / +0.37 to +2.14

The nearest leaf pin lies 0.24 to 12.3 um from a spare flop (mean 3.2 um), and leaves carry 8 to
12 registers. A joined flop's clock at FF arrives 8.6 to 33.6 ps after the earliest register of
the tree, so a short path into its D pin from an early leaf can miss hold. The trial times no data
path and routes no stub. It fails on a database without spares (``JOIN FAIL no spare flop``) and
on a missing one, both seen.

DRC coverage
------------

The sign-off deck judges a draw of 46 of the die's 228 windows of about 10 um, favouring windows
with more signal wires. Beside the command step, two further draws ran on this run's database
(``signoff run signoff/midships_stb.toml --only drc --seed N -j 3 --out build/drc_seed_N``, N = 1
and 2, 22 minutes each, side by side), and scripts/drc_windows.py placed their windows::

    run                      windows  new union judged  stock  drc
    signoff                       46   46    46      0  19042  pass
    drc_seed_1                    46   36    82      0  19793  pass
    drc_seed_2                    46   31   113      0  20505  pass
    judged 113 of 228 windows

The three draws chose the same windows as the default draw and the first two seeds on release
1.2's database, so the draw follows the seed and the wiring, which the islands barely changed.
None of the 36 windows that release 1.2 left unjudged was drawn, and neither of the two ends set
for the draws was reached (those 36 judged, or 12 draws in a row with no new window). We stopped
the draws when this run failed sign-off, since its database will not be released, and to keep
memory for the next build's routing after a whole-die check in the route-fix trial had run out of
memory beside it. The draws are to be made on the release database.

The project's own checks
------------------------

All nine other steps of ``make signoff`` passed::

    signoff: flow PASS (9114 s)
    signoff: command FAIL (2120 s)
    signoff: views PASS (971 s)
    signoff: cells PASS (18 s)
    signoff: m7 PASS (121 s)
    signoff: floorplan PASS (37 s)
    signoff: spares PASS (41 s)
    signoff: scan PASS (1839 s)
    signoff: xprop PASS (38 s)
    signoff: selftests PASS (29 s)
    9 passed, 1 failed

- **views**: Liberty PASS with a worst error of +8.4 ps at the fast corner against 25 ps, LEF PASS.
- **cells**: zero banned instances, SLVT 5,603 of 65,034 logic instances (8.6%).
- **floorplan**: 8 of 8 on the placed database, with the 162 spare flops off the chains.
- **scan**: every chain shifted 1,465 bits with none wrong; the self-test's cut chain was caught.
- **xprop**: no unknown control value from cycle 8 to 95; the self-test without reset found 144.

Second build and route-fix trial
--------------------------------

A second clean build, ``make signoff SIGNOFF_RECORD=1`` at 7b6fc31 with the supply fix, started
at 15:21. Its SPARES, TIES, CELLS and TIMING lines matched this run's through global routing, and
a count of the supply pins on no net read 0 on its 3_place.odb and 4_cts.odb. The 388 on its
5_1_grt.odb belong to 194 hold buffers of the global-route repair, which the detailed-route step
joins, and none to a spare. We stopped it at 17:09 in detailed routing: it lacked the route-fix change, so it
would have met the same two markers, and it could not have ended before this hand-in.

The route-fix change (8e0ac06) ran instead on a copy of this run's 5_route.odb, with this run's
reports, in a folder of its own::

    ROUTE-FIX 0 markers in 5_route_drc.rpt
    ROUTE-FIX 2 M1 markers between two objects in 5_2_check_drc.*.rpt
    ROUTE-FIX after 26 swaps: slew 0, capacitance 0 violations, setup 5.4 ps slow, hold 0.8 ps fast
    ROUTE-FIX Metal Spacing on M1 at (61.952, 20.475): _57428_ (A2O1A1Ixp33_ASAP7_75t_R) moved -0.054 um
    ROUTE-FIX Metal Spacing on M1 at (61.974, 20.465): _57428_ already moved
    ROUTE-FIX 1 cells moved, 5 nets to route again
    ROUTE-FIX 0 M1 markers between two objects left in 5_2_check_drc_after.*.rpt
    DRC route-fix 0 violations
    ANTENNA route-fix 0 violations
    RUNTIME route-fix 4541 s

The final stage (flow/pnr/finish.tcl) then ran on that database in the same folder and read the
same timing as this run (setup +5.4 ps slow, hold +0.8 ps fast), and the sign-off command's routing
check alone passed on it (``signoff run signoff/midships_stb.toml --only routing --out
build/routing_check``, 763 s)::

    PASS  routing      6 of 6 items passed, 763 s
    rules pass 0 violations

That database still has the spare gates' open supply pins, since it comes from this run's
placement, so the other checks were not run on it.

The incremental detailed route passes over the whole die, and it took 40 minutes for five nets,
with the second build sharing the machine for half of it. Each strip of the check took one to
two minutes and up to 7.6 GB. A first version that checked the whole die in one session was
killed out of memory beside the second build's routing, and the whole-die check alone grew past
35 GB before we stopped it.


Not run
-------

- No clean build has yet run with both fixes, so release 1.3 is not signed off, runs/signoff.csv is
  still release 1.2's record, and no ``--release`` run was made.
- The spare gates' use in a change was not tried: no input was moved off its tie and no stub was
  routed. The join trial moves only clock pins, in memory.
- IR drop was not measured on this run, since its check stopped on the open supply pins.
