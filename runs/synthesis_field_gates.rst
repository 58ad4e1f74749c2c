Synthesis: enable multiplexers, field clock gates and SLOTS
===========================================================

Runs: ``make synth`` (flow/synth/synth.tcl, restricted list, slow corner, 4 threads) at commits
94f0475 (enable multiplexers), then 83d1f8f (field clock gates, SLOTS = 96). Build folders
build/synth, build/synth96 and build/synth_cg.

Cause
-----

The first synthesis of the full RTL gave 77,181 cells for a plan of about 50,000 placed cells. The
slot array alone held 20,607 cells for 2,688 flip-flops. The restricted list has no enable flip-flop
and no multiplexer cell, so every field bit of a slot or record that is written under an enable got a
hold multiplexer of about two cells (AO22 or OAI and inverter pairs). Slots (19 field bits) and records
(45 field bits) are written rarely and read every cycle, which suits a clock gate per group.

Fix
---

One clock gate per slot (offset, mask, region), two per record (allocation fields, update fields),
through the clock_gate wrapper with its test enable on ``scan_en``. With every count still above the
planned 50,000, SLOTS went to the smallest accepted value, 96.

.. list-table::
   :header-rows: 1

   * - Netlist
     - SLOTS
     - Cells
     - Without buffers
     - Flip-flops
     - Clock gates
     - Area (um2)
     - Time (s)
   * - enable multiplexers
     - 128
     - 77,181
     - 71,811
     - 11,927
     - 1
     - 8,652
     - 183
   * - enable multiplexers
     - 96
     - 73,680
     - 68,973
     - 11,033
     - 1
     - 8,164
     - 158
   * - field clock gates
     - 128
     - 57,606
     - 54,528
     - 11,927
     - 385
     - 7,458
     - about 170
   * - field clock gates
     - 96
     - 55,593
     - 53,040
     - 11,033
     - 353
     - 7,049
     - about 170

Summary of the last row (build/synth/summary.txt)::

    cells                                         55593
    cells without buffers and ties                53040
    flip-flops                                    11033
    clock gates                                     353
    standard-cell area (um2)                     7048.8
    SLVT cells                                     6837  12.3%

Left open
---------

The count at the first placement (scan flops, repair, taps) is not in this record. The clock tree
now has about 350 gated branches, whose skew has not been measured yet.
