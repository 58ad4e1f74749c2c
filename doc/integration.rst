Midships-STB integration notes
==============================

Midships-STB is the store buffer and speculative-load checker of one core. It is a hard block of
115.236 x 184.140 um on ASAP7, closed flat with eight SRAM macros inside, and it is placed in R0
only. The load, store, region and inversion ports face the core on the west edge, the line write
faces the cache on the east edge, the AXI4-Lite slave, clocks and resets sit on the north edge and
scan on the south edge. What the ports do is specified in the interface specification.
These notes give what the chip needs to place, clock, power and time the block.

The block is signed off: release 1.3 comes from the database of the sixth closure run
(runs/closure_sixth.rst), built from an empty build folder at fa51e5a, on which the sign-off
command gave SIGNOFF PASS, and whose figures are in the table below. Release 1.3 has the same
floorplan, pins and grid plan as release 1.2. It adds the spare-cell islands (Spare cells and
metal-only changes, below) and shared tie cells on constant macro pins, and its functional SDC
holds the crossings between the two clocks to the pin-skew allowance (Clocking, below). Its tree
and scan order come from its own build. Most other figures in these notes were taken on the database of the first sign-off run
(de37fab, resumed at e358eb7, runs/signoff_first.rst and runs/views_liberty.rst), which has the
same floorplan, pins and grid plan; they are marked as such where they differ. The macros have
typical-only views, so every timing and power figure is an estimate.

.. list-table:: Release database, sign-off run with --record
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup, func SS / TT / FF
     - +16.0 / +173.5 / +258.4 ps
     - +17.8 / +213.1 / +313.8 ps
   * - hold, func SS / TT / FF
     - +27.8 / +14.9 / +3.1 ps
     - +12.7 / +4.9 / +4.3 ps, with 20 ps more uncertainty between the two clocks
   * - core_clk insertion at the registers, SS / TT / FF (mean)
     - 348.3 / 260.8 / 213.2 ps
     - 333.1 / 249.2 / 203.8 ps
   * - cfg_clk insertion at the registers, SS / TT / FF (mean)
     - 340.4 / 252.5 / 200.7 ps
     - 338.2 / 251.0 / 199.5 ps
   * - power on the workload, TT
     - 60.59 mW, of which 43.22 mW in the macros
     - 60.60 mW, of which 43.22 mW in the macros
   * - static IR drop
     - 1.59% on VDD, 1.87% on VSS
     - 1.59% on VDD, 1.69% on VSS
   * - supply straps in the LEF
     - VDD and VSS each on 5 M8 and 10 M9 straps; the M9 straps run to the die edge
     - the same

Pins
----

Pins are 0.24 um long and sit on the die edge, at one pin every fourth track of their layer. The
pin order file of the views (midships_stb.pin_order) gives each port's edge, layer and centre, and
``make check-lef`` holds the LEF to it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - M4
     - M5
     - M6
     - Span along the edge (um)
   * - load port 0
     - ``ld0_*``
     - west
     - 3
     -
     - 160
     - y 112.5 to 182.1
   * - store halves, oldest held, region control, inversion report
     - ``st_addr_*``, ``st_data_*``, ``st_free_seq``, ``rg_*``, ``inv_*``
     - west
     - 117
     -
     - 142
     - y 70.5 to 112.3
   * - load port 1
     - ``ld1_*``
     - west
     -
     -
     - 163
     - y 2.2 to 70.3
   * - line write
     - ``lw_*``
     - east
     - 354
     -
     - 266
     - y 2.2 to 181.9, bytes with their enables, control and address at the middle
   * - AXI4-Lite, write channels
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - north
     -
     - 52
     -
     - x 2.6 to 55.2
   * - clocks and resets
     - ``core_clk``, ``core_rst_n``, ``cfg_clk``, ``cfg_rst_n``
     - north
     -
     - 4
     -
     - x 57.0 to 58.3
   * - AXI4-Lite, read channels
     - ``s_axi_ar*``, ``s_axi_r*``
     - north
     -
     - 46
     -
     - x 60.3 to 112.6
   * - scan
     - ``scan_in[k]``, ``scan_out[k]``, ``scan_en``
     - south
     -
     - 17
     -
     - x 5.4 to 109.9, each chain's pair side by side, ``scan_en`` at x 57.7
   * - supplies
     - ``VDD``, ``VSS``
     - straps
     -
     -
     -
     - M8 and M9, see Power

Ports in front of a west macro use M6 alone, because M4 cannot reach over the macro.

Clocking
--------

core_clk (1,250 ps) clocks the whole datapath. cfg_clk (2,500 ps) clocks the AXI slave, CTRL and
the cfg reset synchronizer, 56 flops and the scan lockup latch. cfg_clk is the chip's core_clk
divided by two, brought in on its own pin with its rising edges on core_clk rising edges. Paths
between the two clocks (status into the AXI read data, CTRL into the datapath) are timed as
synchronous, and the SDC defines cfg_clk as a 2,500 ps clock with the same origin, because no path
inside the block leads from core_clk to cfg_clk. The chip must therefore deliver both clocks with
their rising edges aligned at the block pins, and it must hold the two pins within 20 ps of each
other, either way round. The functional SDC carries that allowance as uncertainty between the two
clocks on top of the block's own (hold 30 ps, setup 60 ps), so hold repair and sign-off hold every
crossing to it. On the release database, with sign-off's parasitics, the crossings keep this
slack beyond the allowance (scripts/clock_crossing.tcl, one session a corner):

.. list-table:: Worst crossing slack beyond the 20 ps allowance, ps
   :header-rows: 1

   * - Corner
     - core_clk to cfg_clk, setup / hold
     - cfg_clk to core_clk, setup / hold
   * - slow
     - +501.3 / +12.7
     - +533.0 / +85.0
   * - fast
     - +572.3 / +4.3
     - +862.2 / +11.9

The worst hold each way at the fast corner is ``scan_in[5]`` into ``s_axi_rdata[5]_reg/SI``, which
the port budget times against core_clk, and ``counters[97]_reg/D`` on the cfg_clk to core_clk side. Register to register,
core_clk to cfg_clk keeps +5.3 ps (STATUS into the AXI read data). The shift-mode SDC does not
carry the allowance. With it added, shift mode keeps +5.3 ps of crossing hold at the fast corner.

The block's two trees are balanced against each other. The tree builder gives cfg_clk a far
shorter tree than core_clk, so flow/pnr/cts.tcl adds BUFx4 buffers one at a time at the cfg_clk
root, measuring the mean register arrival of both clocks at the slow corner after each, until the
gap left is under half of what the last buffer took off. On the first database this took ten
buffers, which left the mean arrivals apart by 8.5 ps (slow) and 10.8 ps (fast) at the tree stage
and by 0.8 ps (slow) to 7.9 ps (fast) in the sign-off run, with extracted parasitics.

.. list-table:: Clock insertion from the pin to the registers, ps (first database)
   :header-rows: 1

   * - Corner
     - core_clk mean
     - cfg_clk mean
     - core_clk earliest to latest (model)
     - cfg_clk earliest to latest (model)
   * - slow (SS, 0.63 V, 100 C)
     - 332.4
     - 331.6
     - 229.0 to 375.2
     - 303.5 to 346.7
   * - typical (TT, 0.70 V, 25 C)
     - 249.4
     - 246.7
     - 179.5 to 297.6
     - 226.5 to 258.9
   * - fast (FF, 0.77 V, 0 C)
     - 204.4
     - 196.5
     - 150.6 to 254.7
     - 180.9 to 207.0

The means are the sign-off run's figures over the registers, from extracted parasitics with the
5% derates, midway between early and late. The earliest and latest are the rising-edge values of
the Liberty models' minimum and maximum clock tree arcs, with the derates. The SRAM clock pins hang
on register leaves of the same tree, so the macros need no separate balance.

Resets
------

Both resets are active low and asserted asynchronously at the pin. ``core_rst_n`` passes a
two-stage synchronizer in the core_clk domain and ``cfg_rst_n`` one in the cfg_clk domain. The pin
is timed only to the first synchronizer stage, within 1,250 ps and without clock latency, and it
has no hold requirement. The interface specification (Resets) gives the cycles in which the logic
enters and leaves reset, the shortest pulse and what each reset does alone.

Port budgets
------------

Port budgets stand in the functional SDC (flow/constraints/func.sdc) and, as the specification's
limits, in signoff/midships_stb.limits.toml. Each budget is the time the chip may use outside the
block, counted from the mean clock arrival at the block's registers, not from the clock pin. For
an input, a chip register clocked at the block's mean insertion may spend the budget on its own
clock-to-output and wires. For an output, the budget is what the chip needs from the pin to its
capturing register, setup included. The block uses the rest of the period less 40 ps of setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min (ps)
     - Output max / min (ps)
   * - ``ld0_*``, ``ld1_*``, ``st_addr_*``, ``st_data_*``, ``rg_*``
     - core_clk
     - 500 / 0
     - 560 / 0
   * - ``st_free_seq``, ``inv_*``
     - core_clk
     -
     - 560 / 0
   * - ``lw_*``
     - core_clk
     - 500 / 0 (``lw_ready``)
     - 625 / 0
   * - ``s_axi_*``
     - cfg_clk
     - 1,000 / 0
     - 1,000 / 0
   * - ``scan_en``, ``scan_in``, ``scan_out`` in functional mode
     - core_clk
     - 500 / 0
     - 560 / 0
   * - every port in shift mode
     - 10 ns
     - 4,000 / 0
     - 4,000 / 0

Every input is timed with a BUFx4_ASAP7_75t_R driver and every output with a 10 fF load. Clock
uncertainty is 40 ps for setup and 10 ps for hold, and 20 ps more on paths between core_clk and
cfg_clk in the functional SDC (Clocking). Cells and nets carry 5% derates, and the macros
10%, since their views are typical only. The SDC views (midships_stb.func.sdc, midships_stb.shift.sdc)
are these constraints as the timer holds them on the routed block. Their input and output delays
name a register clock pin inside the block as reference, so they serve flat timing with the
netlist and SPEF, not the chip's own SDC.

Timing models
-------------

Each corner has two Liberty files. midships_stb_CORNER.lib carries the latest path to each output
and is read for setup. midships_stb_CORNER_early.lib carries the earliest and is read for hold, for
example with ``read_liberty -max`` and ``read_liberty -min`` in OpenSTA. Both carry the same input
constraints. The values include the block's 5% OCV derates and the macros' 10%, so the model
instance must not be derated again. Setup and hold exclude clock uncertainty, which the chip adds,
and they were taken at an ideal input edge and do not vary with input slew. The clock-to-output
tables vary with the output load. ``make check-liberty`` compares each corner's models with flat
timing of the routed block, port by port, under the SDC's drivers and loads. On the first database
every figure came within 25 ps (worst 24.1 ps at the slow corner, an output read early), and what
is left comes from the slew at the pins (runs/views_liberty.rst). The reset pins' arcs are as the
tool wrote them, since those pins are timed by their 1,250 ps bound.

Scan
----

Every flop is a scan flop (SDFHx2). Eight chains run from ``scan_in[k]`` to ``scan_out[k]``, and
``scan_en`` high selects shift. ``scan_en`` is also the test enable of the 353 clock gates, so the
gated clocks run during shift. Shift runs both clock pins at 100 MHz from one tester clock, with
4.0 ns input and output budgets. In functional mode ``scan_en`` must be held low.

The chains are stitched by location at placement and stitched again after the clock tree, so that
the flops of one clock leaf are consecutive and a link between leaves joins leaves close in the
tree (implementation plan, Scan). The netlist holds the final order, and the flow writes it out as
build/dft/chains_tree.txt, one line per flop.

.. list-table:: Chains of release 1.3
   :header-rows: 1

   * - Chain
     - Flops
     - Inverting
     - Clocks
   * - 0 to 4
     - 1,401 each
     - yes
     - core_clk
   * - 5
     - 1,400
     - no
     - 56 cfg_clk flops, the lockup latch scan_lockup_5, then core_clk flops
   * - 6 and 7
     - 1,400 each
     - no
     - core_clk

The lockup latch (DLLx2, clocked by cfg_clk) holds the last cfg_clk flop's bit for half a cycle,
so that chain 5 crosses from the cfg_clk tree to the core_clk tree once without a hold race. An
inverting chain delivers each bit inverted at ``scan_out``. The shift simulation of the release
netlist (``make scan-shift`` with the reordered chains) shifted 1,465 bits through every chain with
none wrong.

Power
-----

VDD and VSS are pins on the M8 and M9 straps. On the first database there are eight M9 straps of
1.04 um per net, running north to south from y 1.611 to 182.529 um, and five M8 straps of 0.36 um
per net running east to west. The M9 straps were sized for a chip feed every 50 um along them,
and sign-off held them at the supply along their whole length. The block's own drop uses almost
all of the 2% (14 mV) per rail, so the chip's drop down to the straps adds to it and must be
budgeted at the chip level. The grid of the new database adds an M9 pair on each side of the
commit macros.

.. list-table:: First sign-off run, typical corner, workload activity
   :header-rows: 1

   * - Figure
     - Value
   * - total power
     - 59.9 mW
   * - macros (eight)
     - 43.2 mW
   * - clock network
     - 5.2 mW
   * - flops and combinational logic
     - 11.5 mW
   * - of all the above, leakage
     - 1.1 mW
   * - static IR drop, VDD
     - 13.9 mV, 1.99%
   * - static IR drop, VSS
     - 13.4 mV, 1.92%

The macro figure counts, for each macro, its own Liberty power (about 3.9 mW) plus the
specification's 1.5 mW, which sign-off adds. Both rest on typical-only views. The worst drop lies
beside the commit macros, where rows are fed from one side.

Spare cells and metal-only changes
----------------------------------

Release 1.3 is the last release that changes the base layers. Its database carries 81 spare-cell islands for later fixes, each of two spare flops (DFFHQNx2), two
inverters, a BUFx3, two NAND2, one each of NOR2, AOI21, AOI22, OAI21, OAI22 and XOR2, and two TIELO
cells of its own. Every spare is named ``spare_iNN_*``, where NN is the island. Every point of the
standard-cell area outside the macro halos lies within 15 um of a spare flop. doc/spares.png shows
the islands, and the implementation plan (Spare cells, Metal-only changes) derives the mix and the spacing.

A metal-only change to the block is made on its final database and follows these rules:

- It may change the signal and clock wiring on M2 to M7 and the vias V1 to V6. It never changes a
  cell, a cell's place, the M1 layer, the supply rails on M1 and M2, the M8 and M9 straps or the
  pins. Every third M7 track stays free for the chip, as below.
- A spare gate's input leaves its tie net (``spare_iNN_lowK``) and joins the change's signal. An
  input that must stay low keeps its tie, and a high level comes from a spare inverter whose input
  stays tied. Outputs are open until the change routes them.
- A spare flop's clock pin is tied low. To use the flop, the change moves the pin to the nearest
  free-running leaf net of core_clk (``clknet_leaf_*_core_clk_regs``, driven by a ``clkbuf_leaf_*``
  buffer) and routes a stub from that net's nearest register. The leaves behind clock gates are not
  used. On the release database (runs/closure_sixth.rst) the nearest leaf lies 0.2 to 12.8 um from
  a spare flop, the leaf's other registers move by at most 2.7 ps and the new flop is clocked
  within -0.8 to +3.3 ps of its leaf's mean, so the tree and its skew need no rework. Hold is the
  risk: the new flop's clock arrives 28 to 54 ps after the tree's earliest register at FF, so its
  data cone must be timed for hold at FF, and a short path can take the island's BUFx3 as
  a delay.
- The spare flops are on no scan chain, and the chains keep 1,400 or 1,401 flops. A flop taken into
  use is neither controlled nor observed by scan, so the test team loses its stuck-at faults and
  sees faults in its data cone only where they reach a scanned flop. Such a flop must be listed as
  untested, or covered by a functional pattern.

The chip team gets a new GDS, netlist, SPEF and timing views after such a change, and the block is
signed off again with the same limits and with its base layers held unchanged.

M7 reservation
--------------

Every third M7 track, from the first, belongs to the chip. The block's M7 tracks start at
x = 0.016 um with a pitch of 0.064 um, 1,801 tracks in all, so the reserved ones lie at
x = 0.016 + 0.192 k um for k = 0 to 600 (601 tracks, the last at 115.216 um). No shape of the
block (signal, clock, supply, fill, pin or cell) lies within 0.048 um of a reserved track, which
is half the minimum M7 width plus the minimum spacing. ``make check-m7`` read 0 shapes on the
reserved tracks of the first database.

The LEF leaves a band of 0.096 um open along each reserved track across the whole height and covers
everything else on M1 to M9, except the pins. A crossing bus therefore runs north to south on M7 at
minimum width (0.032 um), on the chip's M7 tracks that fall on x = 0.016 + 0.192 k um of the block,
which requires the chip's M7 grid to match the block's pitch and phase. It enters and leaves at the
north and south edges and has no via inside the block, since M6 and M8 are covered there.

Known limits
------------

- The SRAM macros have typical-only timing views. They are derated by 10% at every corner, and
  every timing and power figure that passes through them is an estimate.
- The kit's technology LEF has no antenna rules. The router reported no antenna violation, which
  proves nothing, and the LEF carries no antenna data for the pins.
- Hold inside the block is +4.3 ps at the fast corner, against the 10 ps uncertainty that the
  block's own constraints carry (30 ps between the two clocks). Timing the block flat inside a chip can read hold a few
  picoseconds worse than the block alone (the chip's clock and its parasitics at the block's
  edge), so the chip's flat timing should be run at the fast corner before the block's figure is
  taken as the chip's. This was not tried here: there is no chip to time it in.
- The Liberty models hold one setup and one hold value per input, taken at an ideal input edge, and
  carry no clock reconvergence credit. runs/views_liberty.rst gives their error against flat
  timing at each corner.
