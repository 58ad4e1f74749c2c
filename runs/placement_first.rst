First placement of the full design
==================================

Run: ``make place`` (flow/pnr, 8 threads) on the synthesis of commit 83d1f8f (SLOTS 96, field clock
gates), recorded at commit e4975cc. Slow corner, func SDC, ideal clocks, placement parasitics.

What decided it
---------------

Global placement without timing-driven mode left WNS at -255 ps (4.7 minutes). With
``-timing_driven`` the placer resizes and buffers along the critical paths, and the placed WNS came to
-30.9 ps, inside the -62 ps that the trial netlist allows. Routability-driven mode took 19.5 minutes on
a smaller netlist and is off until global routing shows congestion.

The worst paths all start at input ports with the 500 ps budget::

    -30.9  rg_rollback_region[0] -> records0_low_reg   (26 levels after the input)
    -27.4  rg_rollback_region[0] -> records1_low_reg
     -7.2  ld1_valid -> counters[25]
     -0.8  lw_ready  -> counters[217]

The counter paths were closed in the RTL at commit ec24856 by registering the events before the
adders. The records-low path (rollback region, kill set, release of every record of those regions,
saturating free count) is left for the clock-tree stage, because the obvious fix, leaving this cycle's
releases out of the count, delays ready by one cycle after a release and breaks the ready rule of the
interface specification as the bench checks it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (no taps, fill or decap)
     - 56,749
   * - taps and end caps
     - 3,040
   * - cell area
     - 8,027.0 um2
   * - macro area
     - 1,860.9 um2
   * - utilization (cells and macros over the 20,256.9 um2 core)
     - 48.8%
   * - WNS / TNS, core_clk
     - -30.9 ps / -73.2 ps (6 endpoints)
   * - worst cfg_clk slack
     - +555.6 ps (scan_in into an AXI read-data flop's scan input)
   * - SLVT share of placed logic (``make check-kit``)
     - 8.2% (4,654 of 56,749)
   * - scan chains
     - 8 of 1,385 or 1,386 flops, one lockup latch

A one-off static IR analysis of the grid on this placement (typical corner, default activity, macros at
1.5 mW, fed along the M9 straps) read 1.59% on VDD and 1.69% on VSS, worst at the recovery macros,
after a second strap pair was laid across them (2.13% and 2.25% before).

The placement checks added afterwards (flow/pnr/place_checks.tcl) failed on this run's database: the
buffers that timing-driven placement inserts had no supply connections (7,308 pins). Every stage that
adds cells now runs ``global_connect``; the checks then pass (8 macros legal, every supply pin
connected, no unconstrained endpoint).

Second placement
----------------

The same flow on commit f845328 (events registered before the counters, the own-region fix, shared
ring decode), in build/lead_flow with 6 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - First (e4975cc)
     - Second (f845328)
   * - synthesis cells / flops
     - 55,593 / 11,033
     - 55,672 / 11,097
   * - placed cells
     - 56,749
     - 56,878
   * - cell area
     - 8,027.0 um2
     - 8,024.3 um2
   * - utilization
     - 48.8%
     - 48.8%
   * - WNS / TNS
     - -30.9 ps / -73.2 ps
     - -0.3 ps / -0.5 ps
   * - scan chains
     - 1,385 or 1,386
     - 1,387 or 1,388

The two remaining misses are the records-low registers again (rollback region in), at -0.3 and
-0.1 ps.

Left unchecked: congestion (no global route yet), hold (no clock tree), the via stacks' DRC.
