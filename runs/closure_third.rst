Third closure run
=================

Run: ``make signoff-flow`` in a clean checkout of 1c20310 with the locked limits beside it, started
at 22:16. The checkout was brought to 9751ebb before its first placement stage; the commit between
changes only flow/pnr/cts.tcl, as a refactor of the new leaf code with the same result on the
second closure run's tree (106 leaves, 104 buffers). So every stage ran with the flow of 9751ebb.
``signoff run --record`` then ran on the final database, runs/signoff.csv was committed at a724b57,
and ``make signoff`` ran in the same checkout brought to a724b57: its flow step found every stage up
to date, since each stage is keyed on the content of its inputs, and its other steps are below.
The macros have typical-only views, so timing, power and IR drop are estimates.

What changed from the second closure run
----------------------------------------

Two flow changes, both from the second run's reports, and nothing in the RTL, the constraints or
the placement:

- **Wide clock leaves (flow/pnr/cts.tcl).** The second run failed clock-pin slew at TT, 114.4 ps on
  23 pins, all slot_region registers on leaves of slot field clocks. The tree builder takes each
  clock gate's output as a tree of its own and holds those leaves to no diameter; the slot
  registers lie in columns, so a leaf ran up to 150.8 um (width plus height). After the tree is
  built, a leaf whose registers span more than 50 um is now cut into runs of at most 25 um along
  its longer side. The run nearest the leaf buffer keeps it, and each other run gets a buffer of
  the same kind at its centre, driven from the leaf buffer's own input net, so every register keeps
  the same number of buffers above it. The builder's balancing loads stay on the leaf buffer.
- **Setup swaps in route-fix (flow/pnr/route_fix.tcl).** Setup at SS had ended at +2.5 ps. Below
  5 ps at the slow corner on extracted parasitics, the cells that drive the worst paths now move to
  a faster threshold flavour, before and after the hold swaps, while hold at the fast corner stays
  at or above its floor. Hold swaps may spend setup down to 1 ps. On the second run's routed
  database this took the flow's setup from +2.9 to +5.2 ps with hold unchanged at +1.3 ps (a scratch
  run of the stage). In this run setup was already +7.9 ps, so no setup swap was made.

Flow
----

The placement is the second run's, cell for cell (same RTL, same scripts): -6.2 ps, 49.4%
utilisation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ps)
     - TNS slow (ps)
     - Hold slow / fast (ps)
     - Other
   * - clock tree, leaves cut
     - n/a
     - n/a
     - n/a
     - 106 wide leaves, 104 buffers added, widest leaf 150.8 -> 63.8 um
   * - clock tree, before repair
     - -269.4
     - -12,236
     - -52.9 / -43.0
     - core_clk spread 60.5 ps slow (61.6 in the second run), 41.6 ps fast (45.2)
   * - clock tree
     - +0.8
     - 0
     - +30.0 / +13.1
     - 6,463 hold buffers; 1,305 s
   * - global route
     - -1.9
     - -2.4
     - +33.8 / +10.1
     - overflow 0; 860 s
   * - detailed route
     - -1.9 (global-route parasitics)
     - -2.4
     - +33.8 / +10.1
     - 0 violations after the stubborn-tile passes; 3,639 s
   * - route-fix, extracted
     - +7.9
     - 0
     - +31.9 / +2.7 before, +5.0 after
     - 0 markers, 1 hold swap, 384 TIEHIx1 to the L flavour; 227 s
   * - final
     - +7.9
     - 0
     - +31.9 / +5.0
     - slew 0, capacitance 0, antenna 0; 242 s

The tree stage ended at +0.8 ps, where the second run ended at -94.3 ps. The difference is where
the hold buffers fell (the second run's worst path had a hold buffer on the port net of
st_addr_seq[5]); the stage still does not repair setup after its hold repair. The tool's lines::

    CTS 106 wide leaves split, 104 buffers added, widest leaf now 63.8 um (width plus height)
    CTS core_clk slow 11149 registers, insertion min 306.4 mean 343.6 max 367.0 ps, spread 60.5 ps
    TIMING cts slow setup 0.8 tns 0.0 hold 30.0 tns 0.0
    TIMING grt slow setup -1.9 tns -2.4 hold 33.8 tns 0.0
    ROUTE-FIX before repair: slew 0, capacitance 0 violations, setup 7.9 ps slow, hold 2.7 ps fast
    ROUTE-FIX u_commit.merge_line\[22\]_reg SDFHx2_ASAP7_75t_L -> SDFHx2_ASAP7_75t_R
    ROUTE-FIX after 1 swaps: slew 0, capacitance 0 violations, setup 7.9 ps slow, hold 5.0 ps fast
    TIMING final slow setup 7.9 tns 0.0 hold 31.9 tns 0.0
    TIMING final fast setup 249.0 tns 0.0 hold 5.0 tns 0.0

Sign-off
--------

``signoff run --record`` on the final database, in 31 minutes::

    PASS  clocks       16 of 16 items passed, 1821 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS midships_stb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clocks slew/func/TT | 45.171 ps (at most 60), u_slots.slot[82].offset[1]_reg/CLK; 0 of 11206 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - Second closure run (596f9bd)
     - This run (9751ebb)
   * - verdict
     - FAIL: clocks (slew at TT)
     - PASS
   * - setup, func SS / TT / FF (ps)
     - +2.5 / +172.6 / +255.3
     - +10.0 / +166.3 / +249.9
   * - hold, func SS / TT / FF (ps)
     - +26.2 / +14.2 / +1.3
     - +31.9 / +16.4 / +5.0
   * - shift mode, setup SS / hold FF (ps)
     - +1,164.6 / +1.3
     - +1,164.6 / +5.0
   * - slew and load
     - none over
     - none over (worst slew 285.5 ps against 320 at SS)
   * - clock-pin slew at TT
     - 114.4 ps, 23 pins over
     - 45.2 ps, none over
   * - port skew, core_clk at SS / TT / FF (ps)
     - 31.8 / 27.8 / 29.4
     - 34.3 / 25.4 / 20.4 (at most 62.5)
   * - DRC, judged / stock-class markers
     - 0 / 18,950
     - 0 / 18,878
   * - LVS
     - PASS
     - PASS
   * - static IR drop, VDD / VSS
     - 1.59% / 1.87%
     - 1.59% / 1.87% (11.1 mV at u_recovery1, 13.1 mV at x 10.8 um, y 34.0 um)
   * - power on the workload, TT
     - 60.6 mW (43.2 mW in the macros)
     - 60.6 mW (43.2 mW in the macros, 5.6 mW clock)
   * - cell area, utilisation
     - 9,830.2 um2, 57.6%
     - 9,868.7 um2, 57.8%
   * - cells, routed without fill
     - 72,050 (hold buffers 6,462)
     - 72,160 (hold buffers 6,470)

Clock tree at the three corners, from the register clock pins in the sign-off timing reports of
each run (func mode):

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion min / mean / max, second run (ps)
     - core_clk insertion min / mean / max, this run (ps)
     - spread, second / this (ps)
     - worst clock-pin slew, second / this (ps)
   * - SS
     - 303.6 / 342.8 / 371.3
     - 300.4 / 338.4 / 365.3
     - 67.7 / 64.9
     - 121.5 / 51.6
   * - TT
     - 227.0 / 257.5 / 285.3
     - 224.7 / 254.1 / 276.9
     - 58.2 / 52.2
     - 114.4 / 45.2
   * - FF
     - 185.4 / 211.3 / 240.6
     - 183.3 / 208.2 / 227.9
     - 55.2 / 44.6
     - 111.1 / 44.9

cfg_clk's mean arrival at TT is 252.6 ps, 1.5 ps before core_clk's (254.1 ps).

The 104 leaf-run buffers are counted with logic in the stages' CELLS lines, since that count goes
by the name prefix that each tool gives its cells (clkbuf, hold, ...) and the new buffers are named
leaf_run_N. The clock kind is 2,588 with them.

The project's own checks
------------------------

``make signoff`` at a724b57, in the same checkout, ran every step in turn and closed with
``9 passed, 0 failed``::

    signoff: flow PASS (13 s)
    signoff: command PASS (1771 s)
    signoff: views PASS (833 s)
    signoff: cells PASS (17 s)
    signoff: m7 PASS (124 s)
    signoff: floorplan PASS (30 s)
    signoff: scan PASS (1703 s)
    signoff: xprop PASS (26 s)
    signoff: selftests PASS (21 s)

The flow step found kit, synthesis and every stage from the tree to the views up to date. The
command step is the plain sign-off run, with runs/signoff.csv compared::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS midships_stb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - cell audit of 6_final.odb (``make check-kit``)
     - PASS: zero banned instances, SLVT 5,592 of 69,092 logic instances (8.1%); self-test 3 of 3
   * - M7 reservation (``make check-m7 check-m7-selftest``)
     - PASS: 601 of 1,801 tracks reserved, 0 of 1,202,672 wire shapes on them; self-test 3 of 3
   * - floorplan and scan targets on 3_place.odb
     - PASS, 8 of 8: 8 chains of 1,400 or 1,401 flops; the self-test catches a moved pin
   * - four-state reset simulation, RTL and final netlist
     - PASS, no unknown control value from cycle 8 to 95; the self-test catches a removed reset
       (144 unknown values)
   * - LEF (``make check-lef check-lef-selftest``)
     - PASS: 1,324 pins as in the pin order, VDD and VSS on 5 M8 and 10 M9 straps, 601 reserved
       tracks open; self-test 5 of 5
   * - Liberty against flat timing (``make check-liberty check-liberty-selftest``)
     - PASS: 1,269 ports a corner, worst error +15.4 ps (slow), +8.5 ps (typical), +6.7 ps (fast)
       against 25 ps; self-test 2 of 2
   * - scan shift simulation of the final netlist (``make scan-shift scan-shift-selftest``)
     - PASS: every chain shifted 1,465 bits with none wrong (836 s of simulation); the self-test
       cuts chain 3, which then reads 733 bits wrong while the other seven pass

Release bars
------------

``signoff run --release`` on the same build at d71f5ba, with nothing on the pending list::

    SIGNOFF PASS midships_stb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What was not run
----------------

- The scratch runs behind the two flow changes (the tree stage on the second run's placement, and
  the route-fix stage on its routed database) are the only tests of the setup swaps: this run made
  none.
- The tree stage still does not repair setup after its hold repair, and scan is not reordered after
  the tree, so most of the 6,470 hold buffers still sit on scan links.
