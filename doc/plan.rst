Midships-STB implementation plan
================================

Midships-STB is the store buffer and speculative-load checker of one VLIW core. It holds store
versions in sequence-number order, forwards store data to two load ports, records every load so that
a late store address can find a load that ran too early, and commits stores in order as merged
64-byte line writes. We close it flat, as one level ``midships_stb``, on the restricted ASAP7 cell
list at 800 MHz. What is seen at the ports and registers is specified in the interface
specification. The behaviour follows the reference note "Size of store buffers
on Intel hardware? What exactly is a store buffer?", whose section on store-address and store-data
uops motivates the two store halves, and whose section on write coalescing motivates the merge of
consecutive stores to one line at commit.

We close it as one level because the slot array is read by both load pipelines and written by the
store port in every cycle, so any partition boundary would cut single-cycle broadcasts.

Units
-----

Each unit is one module in one file under rtl/. Instance names are fixed because the floorplan finds
macros and groups by them.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - u_slots
     - slot_array
     - SLOTS slots (address valid, data present, page offset, byte mask, region), both load ports'
       comparators, flash clear by mask, free by mask, read port for commit
   * - u_store_write
     - store_write
     - registers both store halves and writes them to all three copies of their memory in the next
       cycle
   * - u_load0, u_load1
     - load_pipe
     - request register, age mask, youngest-older select, memory read, tag check, response
   * - u_records0, u_records1
     - record_array
     - 64 records per port, allocation from the load's own reserved records or the free ones,
       store comparators, reservation by index, free by region
   * - u_store_check
     - store_check
     - store address pipeline: record compare, hit pick, recovery read, inversion report
   * - u_recovery0, u_recovery1
     - recovery_ram
     - single-port recovery memory with a two-entry write buffer and read bypass
   * - u_commit
     - commit
     - in-order read of the head slot, line merge, line write, free after LINE_HOLD, st_free_seq
   * - u_regions
     - region_ctrl
     - ring of four regions, open, retire and rollback, retire limit, rollback clear mask
   * - u_counters
     - event_counters
     - event counters and status (core_clk)
   * - u_regs
     - axi_regs
     - AXI4-Lite slave and CTRL (cfg_clk)
   * - u_core_reset, u_cfg_reset
     - reset_sync
     - two-stage reset synchronizers
   * - u_line_gate
     - clock_gate
     - clock gate of the line buffer's data and enables
   * - u_ld0_data, u_ld0_tag, u_ld1_data, u_ld1_tag, u_commit_data, u_commit_tag
     - regfile_ram
     - wrappers of fakeregfile_128x64 (instance u_macro)

Sequence numbers have 8 bits for every SLOTS from 96 to 128. The index counts modulo SLOTS and the
wrap bit flips when it wraps, so sequence distances are computed modulo 2 x SLOTS by the functions of
stb_pkg. At SLOTS = 128 they reduce to 8-bit subtraction. SLOTS is 96 (see Size).

The fields of each slot, and the allocation and update fields of each record, sit behind a clock gate
of their own (wrapper clock_gate, test enable from ``scan_en``). The restricted list has no enable
flip-flop, and the hold multiplexer that synthesis otherwise builds in front of every field bit cost
about 20,000 cells at the first synthesis. The gates are enables in every proof, and the line buffer
has a gate of its own for the same reason.

Load pipeline
-------------

Counted from the request handshake (cycle 0). Each memory latches its read address on the clock
edge, so the memory is itself the register at the end of cycle 2.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - request captured in the request register, with the record found for its region
   * - 1
     - record allocated; recovery data written; page offset and mask
       compared with every slot (match, cover, present); age mask from the load position and the
       oldest held slot, and whether the position lies more than SLOTS past it; results registered
   * - 2
     - youngest match older than the load by two priority encoders split at the load position and a
       wrap select; the slot index drives the port's data and tag memory addresses directly; cover,
       present and region of that slot selected and registered; the record's read field is written
   * - 3
     - memory data (240 ps with the 10% derate), page tag check, outcome; response registered; a
       replay keeps the record reserved for the load's region
   * - 4
     - response valid at the port

The record keeps the distance ``pos - v`` to the version v that the load read, not v itself, so the
store check needs one subtraction per record and not two. A load with no match stores the cache flag.

Store check
-----------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - address half captured; its slot's address fields written at the end of the cycle
   * - 1
     - page offset, mask, tag bits [19:12] and sequence number compared with the 128 records; hits
       registered
   * - 2
     - hits masked by records still live; one hit per port by oldest region, then between ports; the
       record index drives the recovery memory address directly
   * - 3
     - recovery data (or the write buffer's bypass), report registered
   * - 4
     - inversion report valid at the port

The inversion latency is 4 cycles, exactly at the limit, so no stall may sit on this path.

Commit
------

Commit reads the head slot's commit copies once it is below the retire limit, compares the line
address with the open line in the next cycle and merges the bytes. The line buffer is clock-gated by
u_line_gate and written only when a store merges or opens a line. A line is offered on ``lw_*`` in the
cycle after the pipeline has no store of the same line to merge, so a line never waits for a later
store. A line also closes after five stores, so that the first store of a long run to one line
goes out within the eight cycles that the interface allows. On acceptance the line's end sequence number enters a LINE_HOLD delay, after which the whole
range of the line's slots is freed in one cycle by a mask. ``st_free_seq`` is the oldest held number
delayed by three cycles, the depth of the load pipeline from compare to memory read.

Region control
--------------

Four regions form a ring with an oldest pointer, a count and each region's first sequence number.
The retire check ANDs the complete bits of the slots in ``[first, end)`` with the request's end
taken from the cycle before, so ``rg_retire_ready`` is a register. A rollback builds a clear mask of
every slot outside ``[oldest held, first of r)`` and a kill set of regions, both combinational from
the handshake, so slots, records and every pipeline stage of those regions drop at the end of the
cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Kit macro
     - Count
     - Ports
     - Word
   * - store data: load port 0, load port 1, commit
     - fakeregfile_128x64
     - 3
     - 1R1W, bit write mask (all ones)
     - 64 data bits
   * - page tag: same split
     - fakeregfile_128x64
     - 3
     - 1R1W
     - 36 tag bits (bits 63:36 written as zero)
   * - record recovery data: one per load port
     - fakeram7_64x28
     - 2
     - single port
     - the load's bundle address

The plan kept the store's bundle address beside its tag, but no unit reads it there: the store check
carries the bundle address through its own four stages to the report. The upper 28 bits of the tag
word are therefore written as zero, which saves 28 flops of the write register.

Both macro types show 218 ps clock-to-output and 50 ps setup and hold in a typical-only view, so
they get the 10% derate and every figure that rests on them is an estimate. The kit ships no usable
model for either, so we write our own (rtl/models/) behind the wrappers. A 1R1W read and write of
one word in one cycle returns the old word. It never happens in use, because data present and the
tag are set no later than the write edge and a load reads a slot at least one cycle after it sees it.

Size
----

Cells were counted at each synthesis on the restricted list (flow/synth, slow corner, ``make synth``).
Buffers are those that ABC leaves; placement repairs them again.

.. list-table::
   :header-rows: 1

   * - Netlist
     - SLOTS
     - Cells
     - Without buffers
     - Flip-flops
     - Clock gates
     - Cell area (um2)
   * - first synthesis, enable multiplexers
     - 128
     - 77,181
     - 71,811
     - 11,927
     - 1
     - 8,652
   * - same, smallest SLOTS
     - 96
     - 73,680
     - 68,973
     - 11,033
     - 1
     - 8,164
   * - field clock gates
     - 128
     - 57,606
     - 54,528
     - 11,927
     - 385
     - 7,458
   * - field clock gates
     - 96
     - 55,593
     - 53,040
     - 11,033
     - 353
     - 7,049
   * - RTL at freeze (record reservation), cdac1ec
     - 96
     - 56,491
     - 53,912
     - 11,205
     - 353
     - 7,147

Scan flops, hold buffers, repair and the clock tree add to every row, so even the smallest SLOTS
lies above the planned 50,000 placed cells. We therefore set SLOTS to 96, the value of the accepted
range nearest that count. A SLOTS below 128 makes every ring distance a modulo-192 subtraction, and
the 96 row includes that cost. The records (two ports of 64 with their comparators) are now the
largest unit and do not scale with SLOTS, which is why the saving is small.

Floorplan
---------

The outline follows from the floorplan netlist with the scan flops swapped in, at 48% starting
utilization and a height of 1.6 times the width (flow/pnr/size_outline.tcl writes the arithmetic into
flow/pnr/outline.tcl). The RTL froze at commit cdac1ec, after the record reservation that the later
review called for, and from then on an RTL change needs a reason from a report, a review or a failing
test. The outline was computed again from the netlist of the frozen RTL and is fixed.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells, 11,205 flops as scan flops (+816.8 um2)
     - 7,963.5 um2
   * - macros (six fakeregfile_128x64, two fakeram7_64x28)
     - 1,860.9 um2
   * - core needed, (7,963.5 + 1,860.9) / 0.48
     - 20,467.5 um2
   * - core width, sqrt(20,467.5 / 1.6) = 113.103 um, snapped to the 0.054 um site
     - 113.076 um (2,094 sites)
   * - core height, 1.6 x 113.076 = 180.922 um, snapped to the 0.270 um row
     - 180.900 um (670 rows)
   * - core area and utilization at the floorplan
     - 20,455.4 um2, 48.03%
   * - die, with 1.08 um margins west and east and 1.62 um north and south
     - 115.236 x 184.140 um (21,219.6 um2)

The data flow sets the macro places:

- Each load port's data and tag macros stand as a pair in a west corner (port 0 north-west, port 1
  south-west), mirrored (MY) so that their pins, all on one edge on M4, face the logic. The
  recovery macros sit north and south of the middle of the west edge, also mirrored, beside the
  store check. The middle of the west edge stays free, because the load and store broadcasts leave
  it east-west on M4 and M6.
- The commit copies of data and tag stand near the middle of the east edge (R0, pins facing west),
  with the line buffer between them and the ``lw_*`` pins.
- Every macro pin edge has a channel kept free of logic for about five hold buffers per input,
  since each macro input needs 50 ps of hold at every corner.
- Pins: ``ld0_*`` in the north half of the west edge, ``ld1_*`` in the south half, the store,
  region and inversion ports in the middle, all on M4 and M6; ``lw_*`` on the east edge on M4 and
  M6; ``s_axi_*``, clocks and resets on the north edge on M5, with the clocks and resets in the
  middle; scan on the south edge on M5. The flow writes the pin order for hand-off.
- Signals route on M2 to M7, within the M1 to M7 that the specification allows, since M1 holds
  the cells' own shapes and the supply rails. Every third M7 track across the whole die is blocked
  for the block's shapes, so the chip's north-south buses can use it.

Power grid
----------

M1 and M2 carry the followpins, and straps run on M8 and M9 only. Via stacks from the rails to the
straps are drawn by script, one cut per level, so that their M7 part lies on a free track; no supply
strap runs on M3 to M7. The budget is 14 mV per rail (2% of 0.70 V), shared as 5 mV along the rails,
2 mV in a stack and 7 mV in the straps. The derivation, for an assumed 30 mW of logic and 1.5 mW per
macro (flow/pnr/pdn.tcl prints it), is:

- The M1 and M2 rails together give 27.9 ohm/um and carry 2.28 uA/um at twice the mean density, so
  straps may lie at most 25.1 um apart, and rows fed from one side beside the regfiles reach 12.5 um.
  We place seven M9 strap pairs at 17.75 um.
- One M2-to-M9 stack is 80.7 ohm and carries 40.5 uA, 3.27 mV, so each crossing gets two stacks.
- An M9 strap carries 8.57 mA; fed every 50 um by the chip, it needs 0.85 um for the drop and 1.01 um
  to hold two stacks, so it is 1.04 um wide. A second pair crosses the recovery macros.
- M8 pairs, 0.36 um wide every 35.6 um, tie the M9 straps sideways.

A static analysis of this grid on the placed design (typical corner, default activity, macros at
1.5 mW) read 1.59% on VDD and 1.69% on VSS, worst at the recovery macros. It is an estimate before
the clock tree and with default activity; the sign-off drop comes from the workload's activity.

The first full sign-off run (runs/signoff_first.rst) measured 59.9 mW on the workload. Of that,
about 43 mW is in the macros, since sign-off adds the specification's 1.5 mW to each macro's own
Liberty power (about 3.9 mW), and about 17 mW is logic. The static drop was 1.99% on VDD and 1.92%
on VSS. Its map, in 10 um bins, was flat at 2 to 4 mV over most of the core and rose to 10 to
14 mV between x 70 and 110 um, y 70 and 130 um, around the commit macros. The rows beside the
commit macros end at their halo, so a rail there is fed from one side only. On the west side the
nearest VDD strap stands 13.6 um from the rail's end, beyond the 12.6 um that the plan allows a
rail fed from one side, and the worst point (13.9 mV at a clock buffer at x 86.0 um) lies at that
end. From i r L^2 / 2 = 13.9 mV over L = 14.7 um, the current there is about four times the mean
rail density, twice the plan's hot-spot factor.

We therefore add one M9 pair on each side of the commit macros, its centre 3 um outside the halo
(x 83.89 and 100.41 um). Rails beside the macros are then fed at both ends over about 10.7 um and
from one side over at most 4 um. At four times the mean density this gives about 1.8 mV along a
rail and 1.0 mV at its end, in place of 13.9 mV. The strap width and the regular pitch stay as
derived above: sign-off feeds each M9 strap over its whole length, so the macros' higher power
does not load the straps' length, and a wider strap would move the first pair and the commit
macros, which the frozen floorplan fixes. The recovery macros' pins peaked at 11.8 mV on VSS,
inside the budget, and stay as they are. Each stack that reaches M9 also keeps its pad inside the
strap, since a pad over the strap's end at the north core edge left eight M9 minimum-length
markers. The M9 straps run to the die edge, so that the stacks of the outermost rails keep their
pads inside a strap.

With these pairs the first closure run (runs/closure_first.rst) read 1.64% on VDD and 1.76% on VSS
at 60.6 mW, against 1.99% and 1.92% before. The worst points moved from the commit macros to the
west rows beside the ld1 tag macro (x 10.8 um, y 33.8 um), where the rails start at the regfiles'
halo and are fed from one side, as the plan foresaw. The second closure run read 1.59% on VDD and
1.87% on VSS at 60.6 mW (runs/closure_second.rst).

Clocking
--------

core_clk (1,250 ps) and cfg_clk (2,500 ps, rising edges on core_clk's) enter on the north edge and
are timed together; the AXI slave, CTRL and the cfg reset synchronizer are the only cfg_clk logic
(56 flops). The chip may deliver the two pins up to 20 ps apart, and the functional SDC adds that to
the uncertainty between the clocks. The clock tree carries 353 clock gates (one per slot, two per record, one for the line
buffer). The SRAM clock pins are hung on the register tree after it is built, so that the macro
inputs do not need a separate balance.

Scan
----

Every flop is a scan flop (SDFHx2), swapped in at the floorplan and stitched by location after global
placement into eight chains of 1,400 or 1,401 flops. The 56 cfg_clk flops head one chain, followed by
one lockup latch (DLLx2) clocked by cfg_clk, so that chain crosses between the trees once. No chain
ends on a synchronizer's first stage. The clock gates take their test enable from ``scan_en``.

The stitch knows no clock tree, so about half of its links join flops on different leaves. Once
the tree is built, the scan-reorder stage (flow/pnr/scan_reorder.tcl) takes the chains apart and
stitches them again:

- Each chain keeps its ports, its length and, for the host chain, its cfg_clk head and the lockup
  latch. Core flops go to the chains in stripes from west to east, a leaf at a time, and a leaf is
  cut only where a stripe ends.
- Within a chain the flops of one leaf are consecutive. The next leaf is the one with the least
  wire to its nearest flop plus ``scan_hold_weight`` (3 um) for each ps of hold that the link would
  lose against a link inside one leaf.
- A link from leaf A to leaf B loses hold when B is clocked later than A, and also because the
  SDC's derates (0.95 early, 1.05 late) act on both clock paths below their last common net, with
  no common-path credit there. The loss is (a_B - a_A) + 0.05 ((a_A - a_C) + (a_B - a_C)), where
  a is the mean arrival at the fast corner and C the last common net. Two leaves on one buffer
  lose about 2 ps; two leaves that part at the root lose about 18 ps.
- The weight prices a hold buffer, which covers about 10 ps at the fast corner, at 30 um of scan
  wire. Both load the launching flop's output by a few fF.

On the placement of the third closure run, with the tree stage's estimate at the fast corner, the
reorder cut the links between leaves from 6,049 to 1,382 and the shift inputs with less than 10 ps
of hold from 3,663 to 559, for 37.4 mm of scan wire in place of 18.3 mm (runs/closure_fourth.rst).

Hold margins
------------

The SDC carries 10 ps of hold uncertainty, and 30 ps between core_clk and cfg_clk. The flow
repairs hold three times, and each repair adds a margin of its own for the parasitics that it
cannot see yet:

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Repair
     - Margin
   * - cts-repair
     - placement estimate, clock wires at M5
     - hold buffers, functional and shift modes
     - 10 ps (``tree_hold_margin``)
   * - route-global
     - global routes
     - hold buffers, functional and shift modes
     - 10 ps
   * - route-fix
     - extracted
     - faster or slower flavours of the launching and capturing cells
     - 3 ps

The tree-stage margin was 15 ps until release 1.1. We measured how far the tree stage's hold lay
from sign-off's at FF on the database of the third closure run, endpoint by endpoint
(scripts/hold_stack.tcl on 4_cts.odb, scripts/hold_stack_compare.py against the sign-off tables).
All 24,111 hold endpoints matched. The difference is the sign-off slack minus the tree-stage slack:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - 1st percentile
     - 5th percentile
     - Median
     - 99th percentile
   * - all
     - 24,111
     - -33.7 ps
     - -21.7 ps
     - -0.4 ps
     - +16.7 ps
   * - within 30 ps of zero at the tree stage
     - 8,260
     - -7.8 ps
     - -3.2 ps
     - -0.1 ps
     - +7.8 ps

The large losses are on long data paths that had 120 ps or more of hold at the tree stage, and they
do not matter. Near zero the loss comes from the clock: after routing, a few leaves are clocked 7 to
12 ps later against their launching leaves than the estimate said. Of the 8,260 endpoints near zero,
30 lost more than 10 ps, 77 more than 8 ps and 242 more than 5 ps. We set the tree-stage margin to
10 ps, which covers 99.6% of them. The global-route repair keeps its 10 ps on its closer estimate,
and route-fix settles what is left on extracted parasitics.

The shift-mode repair sees only 6,677 of the endpoints, because the kit's clock gate passes no
rising edge with SE held high, so the registers behind a gate have no hold check in that mode. The
functional mode times the shift inputs too, and within 1.6 ps of the shift mode where both do, so
the functional repair covers them.

Design-repair margin
--------------------

Repair at placement works on the placement estimate, and it carries a margin of 20%
(``repair_margin``) on the slew and load limits, so that a net repaired there still meets its limit
on extracted parasitics. It leaves 3,419 design-repair cells, most of the 4,034 in the routed
database. We measured the growth that the margin must cover, net by net, on the release 1.3
database, since release 1.2's was no longer at hand:

- scripts/repair_stack.tcl lists every net with its driver, its loads, the worst slew at a load pin
  and the load capacitance, each with the limit that the timer applies there. It ran once on
  3_place.odb with the placement estimate at SS on ideal clocks, as repair sees the design, and
  once on 6_final.odb with sign-off's SS parasitics and propagated clocks.
- scripts/repair_stack_compare.py keeps the 48,018 nets that have the same driver and loads in both,
  and divides each net's share of its limit at sign-off by its share at placement.

.. list-table:: Growth from placement to sign-off, as a share of the limit (release 1.3)
   :header-rows: 1

   * - Figure
     - Nets
     - 50th
     - 90th
     - 99th
     - Largest
   * - load capacitance, all nets
     - 48,018
     - 0.992
     - 1.093
     - 1.367
     - 25.0
   * - load capacitance, within 40% of the limit at placement
     - 2
     - 0.990
     - 1.033
     - 1.042
     - 1.043
   * - worst load-pin slew, all nets
     - 48,018
     - 1.005
     - 1.089
     - 1.306
     - 12.1
   * - worst load-pin slew, within 40% of the limit at placement
     - 141
     - 0.988
     - 1.153
     - 1.292
     - 1.323

The largest ratios belong to short nets far below their limits, which stay far below them. Near a
limit, slew binds: a net repaired to exactly 80% of its limit ends at 80% times its growth, and the
worst growth there (1.323, an AOI21x1 output) needs a margin of 24.4% to stay within the limit.
At 20%, twelve nets end above 80% of their limits at sign-off and none above the limit, and the
worst slew at sign-off is 285.0 ps against 320 ps, because no net left placement above 80% of its
limit. The first build with the spares (fifth closure run) read a worst growth of 1.281, which
asks for 21.9%. The measurement therefore gives no room for a smaller margin, and it asks for a
larger one. We kept 20% in this release, whose sign-off passed with it, and the base layers are
now frozen, so a larger margin waits for a release that may change placement. The nets that later
stages rewired (9,645 with other loads, 1,675 new) and the nets whose loads carry no slew limit in
the timer (macro inputs and output ports) are not measured.

Spare cells
-----------

The base layers are frozen after release 1.3, so every later fix must be made in metal from spare
cells placed for the purpose. The spares stage (flow/pnr/spares.tcl) places them between global
and detailed placement, in islands of one fixed mix.

We derived the mix from the cells that a late change touches: the fan-in cones of the registers of
the load ports (u_load0, u_load1), the store check, the commit merge, the control registers
(u_regs) and the counters, 41,312 cells of the synthesized netlist traced back to registers or
ports. Inverters are 21% of the combinational cells in those cones, OAI 18%, NAND2 16%, AOI 14%,
XOR and XNOR 9%, NOR2 7% and buffers 6%. Wider gates and majority cells (9%) are not spare classes,
since an ECO builds them from NAND2, NOR2, AOI and OAI. With two flops fixed, the shares round to
this island:

:Islands: 81

====================  ======  ================================================================
Cell                  Island  Late change it serves
====================  ======  ================================================================
DFFHQNx2_ASAP7_75t_R  2       a new control or status bit, a valid delayed by a cycle
INVx1_ASAP7_75t_R     2       a polarity fix, and the high level for an unused input
BUFx3_ASAP7_75t_R     1       a repeater on a long ECO route, a hold delay before a spare flop
NAND2xp5_ASAP7_75t_R  2       a control register bit that gates a valid
NOR2xp67_ASAP7_75t_R  1       an extra kill or replay term
AOI21xp5_ASAP7_75t_R  1       a changed replay or merge condition
AOI22xp5_ASAP7_75t_R  1       a select between two status or count sources
OAI21xp5_ASAP7_75t_R  1       a qualifier added to an OR term
OAI22xp5_ASAP7_75t_R  1       a merge or replay condition of two OR pairs
XOR2x1_ASAP7_75t_R    1       a fixed counter or sequence compare
====================  ======  ================================================================

Every master is the smallest drive of its family that the cell audit allows, in RVT, which leaks
least. INVx1 is chosen over INVxp67 of the same width because a spare inverter may drive a route of
15 to 20 um. A flop is DFFHQNx2, the plain twin of the scan flop, because spares join no chain.

The count and the spread set the island pitch together:

- The spares must come to 1% to 2% of the placed logic cells (54,158), so 542 to 1,083 cells, or
  42 to 83 islands of 13.
- Every point of the standard-cell area outside the macro halos must lie within 15 um (Manhattan)
  of a spare flop. A lattice of points ``(x0 + i dx, y0 + j dy)`` with ``i + j`` even, anchored on
  the core edges, leaves no point farther than ``max(dx, dy)`` from one of them. We take steps of at
  most 14 um (``spare_radius``), which on the 113.1 by 180.9 um core gives 9 by 13 steps of 12.56
  by 13.92 um and 70 lattice points after those in the macros are moved out. Five islands close the
  gaps that the moves leave beside the macros, where the stage measures the reach again from the
  placed flops and adds an island wherever it exceeds 14 um.
- The islands are denser where the load ports' and the store check's registers lie. The odd lattice
  points with at least 1.5 times the mean density of those registers get an island too, as far as
  the spares stay under 1.9% of the logic cells (``spare_share_max``), which leaves room below the
  2% ceiling. That adds 6 islands, for 81 islands and 1,053 spares (1.94%).

An island is two rows high (0.54 um) and 3.2 to 4.3 um long. Its two flops stand at the island's
point, one in each row, with the gates on the side towards the middle of the core. Islands are
placed fixed and clear of the taps, so that no later legalization moves them. With their ties they
take 128 um2, 1.5% of the cell area and 0.6% of the core at placement, so the port registers and
the cells that later repairs add keep their room. The island check
(scripts/check_spares.tcl) holds the placed and the final database to this section.

Each island's 29 inputs are tied low through its own two TIELO cells, 16 inputs to a tie at most,
as for the macro pins below. Outputs are left open. The gates are dont_touch. The flops are not,
because the tree builder stops on a dont_touch flop, and their clock pins are tied instead, so the
tree never sees them.

Tie cells
---------

Synthesis leaves one tie cell of each kind for the whole block, on the macro pins that the design
holds constant: the write masks of the six register files and bits 36 to 63 of the three tag files'
write data, 468 pins in all. A single tie with 86 loads reached 1.5 ns of slew in the first
placement, so until release 1.2 every pin had a tie of its own. The pins of one macro lie 0.144 um
apart along its edge, so the place stage now gives one tie to each run of neighbouring pins
(flow/pnr/ties.tcl), cut at 16 pins or at a gap of more than 1 um (``tie_run_loads``,
``tie_run_gap``). A run of 16 pins spans 2.2 um, and its tie stands just outside the macro halo
beside it. That makes 32 ties in place of 470.

Metal-only changes
------------------

After release 1.3 a change reaches the block as a new route between existing cells, made from the
islands. The cells and their places stay as they are, fill, taps and tie cells included, and so do
the supply grid and the pins. A change may redraw only signal and clock wiring:

- M2 to M7 and the vias V1 to V6 may change. Every third M7 track stays free for the chip.
- Nothing below V1 (the cells' own layers and M1) and nothing on the supply grid (the M1 and M2
  rails, the M8 and M9 straps and their vias) may change.

A spare gate is used by moving its inputs from the island's tie net (``spare_iNN_lowK``) to the
signals of the change, and by routing its output, which is left open, to the loads. An input that
must stay low keeps its tie. An input that must be high takes the output of one of the island's
inverters whose input stays tied low, since the islands hold no TIEHI cell. A tie that loses all its
loads is left in place.

A spare flop's clock pin is tied low as well, so the tree never sees it. To use it, the change
moves the clock pin to the nearest free-running leaf net of core_clk (``clknet_leaf_*_core_clk_regs``,
driven by a ``clkbuf_leaf_*`` buffer) and routes a short branch from that net's nearest register
clock pin. The leaves behind a clock gate (``leaf_run_*`` and the line buffer's) carry a gated
clock and are not used. The leaf's other sinks then see a
little more load and wire, and the new flop is clocked by its distance from the leaf's wire; the
figures of the release database are in runs/closure_sixth.rst (Spare flop joined to a leaf). The
flop's data cone, and every path that it launches, must
then be timed again at the fast corner for hold, because it was placed with no tree in view. The
island's BUFx3 can serve as a hold delay before the flop's D pin. Sign-off is run again on the
changed database with the same limits, and its [frozen] table holds the base layers.

The spare flops are not on any scan chain, and adding one would change the chains' lengths and the
test patterns. A flop taken into use is therefore neither controlled nor observed by scan. Faults
in its data cone are seen only where they reach a scanned flop or an output, and its own stuck-at
faults go untested. The test team must list such a flop and its cone as untested, or cover it with
a functional pattern.
