First clock tree, routing and GDS
=================================

Runs: the frozen RTL (cdac1ec) through ``make cts route-global route`` in the outline from before the
freeze (build/pnr, 07:45 to 10:40), and ``make signoff`` from a clean checkout of de37fab in the
frozen outline (09:30 to 11:50, resumed at e358eb7 after the fill fix). Every openroad stage ran on
6 threads. The macros have typical-only views, so every timing figure is an estimate.

Macro pins off their tracks
---------------------------

The first detailed route stopped in its first iteration on the west regfiles::

    [ERROR DRT-0255] Maze Route cannot find path of net load1_data\[10\] in worker of routeBox ( 7980 0 ) ( 11970 3990 )

Every failing box lay along the pin edge of the mirrored west macros. M4 takes wires on its tracks
only (RIGHTWAYONGRIDONLY), and the macro pins are M4 stubs whose centres sit at 0.012 um modulo the
0.048 um track pitch from the macro origin. Rows are 0.270 um, so a macro on a row is on track only
every eighth row (2.16 um). Every macro was off track, so each pin could be reached only by a via to
M5, and at the west edge one M5 track crosses every pin of a macro. A reduced design with only the
macros and their nets showed it: off track the router failed in the same boxes, on track it routed.

- flow/pnr/macros.tcl puts each macro on the nearest row that also puts its pins on M4 tracks. A
  corner macro then stands less than 2.16 um from the core edge, and the floorplan check allows that.
- The first M3 track beside each macro's pin edge is closed at global route, since a wire there left
  an end-of-line keep-out fault against the pins (``ROUTE M3 track at 9.477 closed beside
  u_ld0_data.u_macro``).

Clock nets at global route
--------------------------

Global route stopped at once with ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum
allowed. (170, 143) usage=3424 limit=3400``, beside the commit macros where the tree had placed a
column of field clock buffers. Without the tree's double-spacing rules on the 730 clock nets it
routes, so route.tcl sets those nets to the default rule before global routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup WNS / TNS (ps)
     - Slow hold (ps)
     - Fast hold (ps)
     - Overflow
     - DRC
   * - clock tree, before repair (frozen outline)
     - -267.5 / -13,203.6
     - -104.7
     - -64.1
     -
     -
   * - end of the tree stage
     - -1.9 / -1.9
     - +30.9
     - +14.4
     -
     -
   * - end of global route
     - +1.2 / 0
     - +22.3
     - +10.0
     - 0
     -
   * - detailed route
     - +1.2 / 0
     - +22.6
     - +10.0
     -
     - 0
   * - final, extracted parasitics
     - +13.6 / 0
     - +19.0
     - +4.4
     -
     - 0

- Clock trees (frozen outline): core_clk 11,149 registers, insertion 292.4 / 341.0 / 384.1 ps at the
  slow corner (min, mean, max) and 178.5 / 207.5 / 235.8 ps at the fast one. cfg_clk 57 registers,
  slow mean 334.8 ps, delayed by ten BUFx4 so that the mean arrivals differ by 8.5 ps (slow) and 10.8
  ps (fast). The 14 macro clock pins were hung on register leaves after the tree, 2.3 to 13.1 um
  from their drivers.
- Global route congestion: M2 56.8%, M3 65.9%, M4 34.4%, M5 41.7%, M6 6.8%, M7 11.7%, no overflow.
- Detailed route: 13,817 violations after the first iteration, none after the fourth; 71 minutes,
  21.8 GB at the peak. No antenna violation, but the kit's technology LEF has no antenna rules, so
  that count proves nothing.
- 70,402 instances before fill (368,756 with fillers).

The final stage first stopped with ``[ERROR DPL-0050] No fillers found for LVTN``: rows hold cells of
three threshold voltages, and the fill now uses the fillers of each.

In the outline from before the freeze the same scripts left one violation that the router could not
clear in 58 iterations::

    violation type: Metal Spacing
        srcs: net:_44165_ net:_44176_
        bbox = (31.4110, 102.3930) - (31.4280, 102.3940) on Layer M1

The two drivers abut in one row, and the via pad on one output pin comes 0.017 um from the other's
pin (the rule is 0.018 um). The route-fix stage (flow/pnr/route_fix.tcl) moves one cell beside each
marker that the router leaves to the nearest place with a free site on both sides and routes its
nets again; there it moved ``_88175_`` by -0.648 um and rerouted four nets. In the frozen outline the
router left no marker, so the stage has nothing to do there.
