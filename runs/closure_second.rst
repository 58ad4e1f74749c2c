Second closure run
==================

Run: ``make signoff`` in a clean checkout of 57bf76d with the locked limits beside it, started at
17:08. 57bf76d holds the one RTL change after the freeze (T4: the report valid is gated by the core
reset) and the flow of the first closure run. While detailed routing ran, the checkout was brought
to ef2dad6 and then 587265f. Those commits change only the stages after detailed routing (route-fix,
final, views), the checks and the documents, and every stage is keyed on the content of its inputs,
so a clean checkout of 587265f rebuilds the same database up to detailed routing. The run was
stopped once, during its first route-fix, and started again at 587265f, which resumed at route-fix.
The macros have typical-only views, so timing, power and IR drop are estimates.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ps)
     - TNS slow (ps)
     - Hold slow / fast (ps)
     - Other
   * - placement (placement parasitics)
     - -6.2
     - -12.7
     - not timed
     - 49.4% utilization, 59,374 cells
   * - clock tree, before repair
     - -267.2
     - -11,627
     - -54.4 / -46.6
     - spread 61.6 ps slow, 45.2 ps fast
   * - clock tree
     - -94.3
     - -1,702.8
     - +33.6 / +13.3
     - 6,457 hold buffers
   * - global route
     - -2.9
     - -7.4
     - +30.6 / +10.6
     - overflow 0
   * - detailed route
     - -1.3
     - -1.4
     - +29.4 / +10.6
     - 13,927 violations after the first pass, 0 after the seventh, 4,516 s

The tree stage ended at -94.3 ps. Its setup repair had reached +0.3 ps, and the hold repair that
follows then put a 105 ps hold buffer on the port net of st_addr_seq[5], ahead of its port buffer,
where it also delays the setup path into a slot clock gate's enable::

    500.0  868.7 v input external delay
    104.8  975.7 v hold17240/Y (HB4xp67_ASAP7_75t_R)
     67.2 1043.0 v input9225/Y (BUFx4_ASAP7_75t_R)
    ...
    -94.3   slack (VIOLATED)

The repair at global route brought it back to -2.9 ps. The first closure run met the same stage
at -0.3 ps, so this depends on where the hold buffers fall. The tree stage does not repair setup
after its hold repair, which is left open for the next run.

Route-fix, the scripted ECO on the routed database
--------------------------------------------------

The router left no marker. The stage extracts the routed database and reads it at both corners,
which on the first closure database gave the same figures as sign-off (hold +1.5 ps at the fast
corner, two slew pins). On this database it read::

    ROUTE-FIX before repair: slew 2, capacitance 0 violations, setup 3.4 ps slow, hold -3.4 ps fast

The first version of the stage repaired these with ``repair_design`` and ``repair_timing -hold``,
which added 25 cells (hold +5.3 ps) but took setup to -16.6 ps on estimated wires, and a setup
repair after them brought it to +14.7 ps. The detailed router's incremental pass over the 27 changed
nets then worked on every net of the block::

    [INFO DRT-0184] Done with 341973 vertical wires in 5 frboxes and 235151 horizontal wires in 7 frboxes.
        Completing 30% with 779306 violations.

That would have taken a full routing run, so it was stopped. The stage now mends the misses by
swapping cells between threshold flavours of one footprint, which keeps every wire, and takes back
any swap that costs setup below zero:

- the driver of the slow net (_96397_, OAI221xp5) from R to L;
- 15 launching flops of short hold paths from L to R;
- the leaf clock buffer of u_commit.line_clk from L to SL, for the last path (u_commit.merge_seq[2]
  to u_commit.line_end[2], -1.1 ps), whose launching flop could not slow without a setup miss;
- all 384 TIEHIx1 cells from R to L, whose R layout breaks LIG.LISD.S.7 and V0.S.1 by itself.

::

    ROUTE-FIX after 17 swaps: slew 0, capacitance 0 violations, setup 2.9 ps slow, hold 1.3 ps fast
    TIMING final slow setup 2.9 tns 0.0 hold 26.4 tns 0.0
    TIMING final fast setup 256.6 tns 0.0 hold 1.3 tns 0.0
    ELECTRICAL final slew 0 capacitance 0 violations

The stage took 195 s.

Sign-off
--------

The sign-off command ran on this database with ``--record`` in 30 minutes::

    SIGNOFF FAIL midships_stb (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clocks slew/func/TT | 114.43 ps (at most 60), slot_region[191]_reg/CLK; 23 of 11206 pins over

The record check wrote 17 figures to runs/signoff.csv. ``make signoff`` in the same checkout built
the database and the views (flow step PASS). Its own command step was stopped, since the recorded run
had already judged the same files, and its own checks were then run side by side as their make
targets, listed below.

The one miss is clock-pin slew at the typical corner. Every pin over the limit is a slot_region
register on a leaf of a slot field clock (u_slots.slot[95].field_clk and its neighbours). Each slot
has its own clock gate, whose 10 to 12 registers the placement spread over up to 141 um of height
in this run (x 95.7 to 98.9 um, y 12.7 to 154.2 um for slot 95). The tree builder takes each gated
clock on its own, without the 25 um cluster diameter that the register tree has, so one leaf buffer
drives that whole span. The first closure run, with the same flow, passed at 51.9 ps, so the slot
registers happened to lie closer there. The fix is for the next run: a diameter limit for the
gated leaves, or a placement group per slot field. It stands in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - First closure run (a357137)
     - This run (596f9bd)
   * - verdict
     - FAIL: electrical (2 pins), three stale pending rows
     - FAIL: clocks (slew at TT)
   * - setup, func SS / TT / FF (ps)
     - +6.2 / +186.5 / +277.7
     - +2.5 / +172.6 / +255.3
   * - hold, func SS / TT / FF (ps)
     - +18.3 / +12.1 / +1.5
     - +26.2 / +14.2 / +1.3
   * - slew and load
     - 2 pins over at SS
     - none over
   * - clock-pin slew at TT
     - 51.9 ps
     - 114.4 ps, 23 pins over
   * - DRC, judged / stock-class markers
     - 0 / 19,581
     - 0 / 18,950
   * - LVS
     - PASS
     - PASS
   * - static IR drop, VDD / VSS
     - 1.64% / 1.76%
     - 1.59% / 1.87%
   * - power on the workload, TT
     - 60.6 mW
     - 60.6 mW (43.2 mW in the macros)
   * - core_clk insertion at TT, min / mean / max (ps)
     - 219.1 / 252.6 / 275.7
     - 227.0 / 257.5 / 285.3
   * - cells, routed without fill
     - 71,620
     - 72,050 (hold buffers 6,462)

The worst IR points are u_recovery1's supply pins on VDD (11.1 mV) and the west rows beside ld1_tag
on VSS (13.1 mV at x 10.8 um, y 34.0 um).

The project's own checks
------------------------

Run on this build with the targets that ``make signoff`` calls.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - cell audit of 6_final.odb (``make check-kit``)
     - PASS: zero banned instances, SLVT 5,607 of 68,982 logic instances (8.1%)
   * - M7 reservation (``make check-m7 check-m7-selftest``)
     - PASS: 601 of 1,801 tracks reserved, 0 of 1,202,518 shapes on them; self-test 3 of 3
   * - floorplan and scan targets on 3_place.odb
     - PASS, 8 of 8: 8 chains of 1,400 or 1,401 flops
   * - four-state reset simulation, RTL and final netlist
     - PASS, and the self-test catches a removed reset
   * - LEF (``make check-lef check-lef-selftest``)
     - PASS: 1,324 pins as in the pin order, VDD and VSS on 5 M8 and 10 M9 straps, 601 reserved
       tracks open; self-test 5 of 5
   * - Liberty against flat timing (``make check-liberty check-liberty-selftest``)
     - PASS: 1,269 ports a corner, worst error +14.3 ps (slow), +9.3 ps (typical), +7.2 ps (fast)
       against 25 ps; self-test 2 of 2
   * - scan shift simulation of the final netlist
     - PASS: every chain (1,400 or 1,401 flops) shifted 1,465 bits with none wrong, 782 s of simulation

What was not run
----------------

- The plain sign-off step of ``make signoff`` (stopped; the recorded run judged the same files).
- A clean ``make signoff`` at 596f9bd from the start; the build was resumed across the commits named
  above, whose changes do not touch the stages that had already run.
- The scan shift self-test on this build; it was shown failing on a cut chain in an earlier run
  (runs/signoff_first.rst).
