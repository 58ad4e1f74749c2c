First closure run
=================

Run: ``make signoff`` in a clean checkout of b17e5b9 with the locked limits beside it, started at
15:20. The grid stage stopped on VSS connectivity (PSM-0069): with the stack pads held inside the
straps, the top and bottom core rails had lost their only stacks. a357137 runs the M9 straps to the
die edge instead, and the same build was resumed there. The final stage then wrote 6_final.odb, the
DEF and the GDS and crashed (signal 11) in ``sta::max_fanout_violation_count``, a report line added
in b17e5b9; 8b47475 leaves it out. The sign-off command, which reads only the database and the GDS,
ran on those files in 32 minutes. The RTL is the frozen cdac1ec, so this run does not hold the fix
of T4. The macros have typical-only views, so timing, power and IR drop are estimates.

::

    SIGNOFF FAIL midships_stb (not signed off): 25 passed; failed: drc, clocks, electrical; open: record

The drc and clocks failures, and the port_buffers item of electrical, are only pending rows whose
check now passes ("nothing fails under the pending row ... remove the row"). The one real miss is
slew at the slow corner::

    electrical slew/func/SS fail | 2 pins over; worst _96315_/A 0.3214 ns (at most 0.32), _96304_/Y 0.3213 ns (at most 0.32)

Causes and fixes
----------------

- **Slew (10 pins, worst 1.472 ns).** Synthesis leaves one TIELO and one TIEHI for the block, and the
  TIELO drove 86 loads. ``repair_tie_fanout`` at placement now gives each load its own tie cell (86
  TIELO, 384 TIEHI), and ``repair_design`` runs with a 20% slew and load margin at placement and at
  global route. Two pins on one net stay 1.4 ps over: the net was made by the hold repair after the
  margined repair, and the routed wire came out longer than its estimate.
- **Port buffers (57 ports).** ``buffer_ports`` puts a BUFx4 at the pin of every switching port at
  placement (397 inputs, 881 outputs). Hold buffers that the tree stage puts in front of some of them
  are buffers too, and the check passes. Setup at placement stayed met (+7.0 ps, placement
  parasitics).
- **Clock slew at TT (94.3 ps on 30 pins).** Every failing pin was on a leaf that also carried macro
  clock pins, which the tree stage hung on the nearest leaf after the build (u_commit_tag rclk 88.8
  ps, ld0_resp_data and u_load0.select_present beside the ld0 macros). Each macro now gets its own
  BUFx12f, driven from the net above that leaf, and leaf clusters are held to 12 sinks within 25 um.
- **M9.L.1 (8 markers at y 182.53 um).** Stack pads at the outermost rails stood 11 nm past straps
  that ended at the core edge. The M9 straps now run to the die edge, and a stack that reaches M9
  keeps its pad inside its strap.
- **IR drop.** A pair of straps now stands on each side of the commit macros (doc/plan.rst, Power
  grid).

Figures
-------

The first run is the sign-off of e358eb7 (runs/signoff_first.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (e358eb7)
     - This run (a357137)
   * - slew over 0.32 ns
     - 10 pins, worst 1.472 ns
     - 2 pins at SS only, worst 0.3214 ns
   * - ports without a buffer
     - 57
     - 0
   * - clock-pin slew at TT (limit 60 ps)
     - 94.3 ps, 30 pins over
     - 51.9 ps, none over
   * - DRC, judged rules
     - 8 (M9.L.1)
     - 0
   * - DRC, rules that stock blocks also break
     - 17,302 markers in 17 rules
     - 19,581 in 18 rules
   * - static IR drop, VDD / VSS
     - 1.99% / 1.92%
     - 1.64% / 1.76%
   * - worst IR point
     - beside the commit macros (x 86.0 um)
     - west rows beside ld1_tag (x 10.8 um, y 33.8 um)
   * - power on the workload, TT
     - 59.9 mW
     - 60.6 mW (43.2 mW in the macros)
   * - setup, func SS / TT / FF
     - +13.6 / +173.0 / +258.8 ps
     - +6.2 / +186.5 / +277.7 ps
   * - hold, func SS / TT / FF
     - +19.1 / +15.5 / +4.4 ps
     - +18.3 / +12.1 / +1.5 ps
   * - die area, aspect ratio
     - 21,220 um2, 1.598
     - 21,220 um2, 1.598 (goals met)

The new stock-class markers are 268 of LIG.LISD.S.7 inside TIEHIx1_ASAP7_75t_R cells, which the
kit's DRC deck also finds in that cell alone (24 markers, with 6 of V0.S.1), and 2 of M6.S.4 beside
the new strap pair east of the commit macros. The L flavour of TIEHIx1 is clean in the same test, so
the route-fix stage now swaps the tie-high cells to it.

Clock tree
----------

Arrivals at the register clock pins from the sign-off timing reports.

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion min / mean / max, first run (ps)
     - core_clk insertion min / mean / max, this run (ps)
     - spread, first / this (ps)
     - worst clock-pin slew, first / this (ps)
   * - SS
     - 286.8 / 332.4 / 382.3
     - 293.5 / 337.7 / 366.4
     - 95.5 / 72.8
     - 112.5 / 58.9
   * - TT
     - 215.2 / 249.4 / 291.0
     - 219.1 / 252.6 / 275.7
     - 75.8 / 56.6
     - 94.3 / 51.9
   * - FF
     - 175.8 / 204.4 / 242.6
     - 178.2 / 206.3 / 226.9
     - 66.8 / 48.6
     - 85.9 / 49.1

The tree stage read a spread of 69.0 ps at the slow corner (91.7 ps before), and cfg_clk's mean
arrival lies 5.1 ps after core_clk's there (11 delay buffers).

Cell count
----------

Instances by kind, counted at each stage by the name prefix that each tool gives its cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - First run, placed
     - First run, routed
     - This run, placed
     - This run, routed
   * - logic from synthesis
     - 53,945
     - 53,945
     - 53,945
     - 53,945
   * - design repair (slew, load, length)
     - 3,351
     - 4,052
     - 3,377
     - 4,071
   * - clock tree
     - 0
     - 2,522
     - 0
     - 2,498
   * - hold buffers
     - 0
     - 6,798
     - 0
     - 6,262
   * - setup repair
     - 0
     - 14
     - 0
     - 27
   * - port buffers
     - 0
     - 0
     - 1,278
     - 1,278
   * - tie cells
     - 2
     - 2
     - 470
     - 470
   * - lockup latch
     - 1
     - 1
     - 1
     - 1
   * - taps and end caps
     - 3,060
     - 3,060
     - 3,060
     - 3,060
   * - all, with the eight macros, without fill
     - 60,367
     - 70,402
     - 62,139
     - 71,620

The hold buffers are the largest group. We traced each hold cell to the pins it feeds other than
hold cells: in the first routed database 5,073 of those 7,150 pins are scan inputs (SI), and in this
one 5,292 of 6,532. Each chain link is a direct wire from one flop's QN to the next one's SI. At the fast
corner QN comes 33 to 40 ps after the clock, and the SI hold time is up to about 20 ps, so with the
10 ps uncertainty of the SDC and the 15 ps margin of the tree stage a link between flops of one leaf
passes by a few picoseconds at best, and any skew between two leaves fails it. The tighter tree
removed about 600 of them. Shift mode times these links and so does the functional mode, whose
case analysis on scan_en does not disable the SI checks of the SDFH cells, so none can be left out
without weakening a hold check. Reordering the chains after the tree, so that each link runs within
a leaf towards an earlier clock, would remove most of them. That needs the chain order to follow
the tree and was not done in this run.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ps)
     - TNS slow (ps)
     - Hold slow / fast (ps)
     - Other
   * - placement (placement parasitics)
     - +7.0
     - 0
     - not timed
     - 49.3% utilization
   * - clock tree, before repair
     - -323.9
     - -18,436
     - -47.0 / -44.6
     - 6,228 hold endpoints
   * - clock tree
     - -0.3
     - -0.5
     - +27.9 / +15.0
     - 1,709 s
   * - global route
     - -1.4
     - -8.7
     - +22.9 / +10.1
     - overflow 0, 1,146 s
   * - detailed route
     -
     -
     -
     - 14,022 violations after the first pass, 0 after the seventh, 4,730 s

What was not run
----------------

- The final stage's own extracted timing lines, since it crashed before them; sign-off timed the
  database instead.
- The route-fix repair of slew and hold (see runs/closure_second.rst) came after this run.
- The views of this run were written by the old view script, and the own checks of ``make signoff``
  ran on this build after the final stage was run again with the fixed script.
