Hand-off views and their checks
===============================

Runs: ``make views check-lef check-lef-selftest check-liberty check-liberty-selftest`` with
``VIEWS_UPSTREAM=`` (views only, the routed database as it stands), on a copy of the routed
database of the first sign-off run (de37fab, resumed at e358eb7; runs/signoff_first.rst), with the
present flow/pnr/views.tcl, mk/views.mk and the check scripts, 27 minutes in all. Every openroad
session ran on 4 threads. A new routed database is being built, and every figure here is from this
one. The macros have typical-only views, so every timing figure is an estimate.

Slack lines of the views
------------------------

The views of the sign-off run printed::

    VIEWS slow setup 39.9 hold -37.4
    VIEWS typical setup 186.9 hold -6.6
    VIEWS fast setup 267.8 hold -3.1

while sign-off read hold +19.1 ps (slow), +15.5 ps (typical) and +4.4 ps (fast) on the same
database. The sign-off record put this down to the SDC being read before the SPEF. That was not the
cause: views.tcl already read the SPEF before the SDC and again after it, as sign-off does. The
views session timed the block with the SDC less its ``set_driving_cell`` line, which is how the
model must be written, and printed its slacks from that state. Without drivers every input sees an
ideal edge and no driver delay. The worst hold path was ``scan_in[4]`` to ``count_enable_reg/SI``,
whose port net carries 30.9 fF::

    271.3  clock network delay (propagated)
      0.0  scan_in[4] (in), slew 0.0
     49.5  count_enable_reg/SI, arrival 320.8, required 358.2, slack -37.4

A session with the same reading order and the SDC as committed reproduced sign-off exactly. The
views session now writes the model first, from the SDC without drivers, then reads the whole SDC
and the SPEF again and prints its slacks from that.

.. list-table::
   :header-rows: 1

   * - Session
     - Slow setup / hold (ps)
     - Typical setup / hold (ps)
     - Fast setup / hold (ps)
   * - views before, SDC without drivers
     - +39.9 / -37.4
     - +186.9 / -6.6
     - +267.8 / -3.1
   * - sign-off run
     - +13.6 / +19.1
     - +173.0 / +15.5
     - +258.8 / +4.4
   * - views now, SDC as committed
     - +13.6 / +19.1
     - +173.0 / +15.5
     - +258.8 / +4.4

Liberty models against flat timing
----------------------------------

``make check-liberty`` times every constrained port of the load, store, region, status
(``st_free_seq``), inversion, line-write and AXI4-Lite interfaces at each corner, 1,269 of them. The
flat side is the
routed database with its SPEF and the functional SDC. The model side is a wrapper holding the block
as one instance of its two models, with the SDC's clocks, uncertainty, BUFx4 drivers and 10 fF loads
and a delay of 0 on each port. For each input it compares the latest and earliest arrival that meet
setup and hold, and for each output the latest and earliest data arrival. The error is model minus
flat, signed so that a positive figure is optimistic. Clocks, resets and scan ports are not
compared (16 ports of the 1,285 that flat timing reaches).

The first comparison, on the model as write_timing_model gives it, failed at the slow corner on
2,538 of 2,538 figures. Two faults were found:

- write_timing_model leaves the SDC's derates out. A session that wrote the model with the 5% and
  10% derates in and again with them removed gave the same file. For ``ld0_addr[10]`` the model's
  setup of -91.6 ps is the underated sum (data delay 161.3, clock latency 299.3, register setup
  46.4), while with the derates it is -68.6 ps (169.3, 284.3, 46.4).
- It writes one clock-to-output arc for each output, from the latest path, so the chip's hold check
  on the receiving side sees the latest arrival. ``ld0_resp_valid`` leaves the block at 533.0 ps on
  its earliest path and 878.9 ps on its latest (slow), and the model gave 816.9 ps for both.

views.tcl now times every port in the same session, with the derates and the SDC's load, and moves
each arc of the model by its difference from that figure (17.9 to 72.7 ps at the slow corner, 12.8
to 50.7 typical, 9.8 to 37.5 fast). A second library per corner, midships_stb_CORNER_early.lib,
takes the earliest path to each output, for hold analysis. Four arcs stay as written: the two reset
pins, timed by their max-delay bound, and ``scan_in[4]``, whose paths run between the two clocks.
The clock tree arcs take the derates directly.

.. list-table:: Error at the slow corner, model minus flat, over all compared ports (ps)
   :header-rows: 1

   * - Figure
     - Ports
     - Before
     - After
   * - input setup
     - 396
     - +20.1 to +53.3
     - -2.3 to +15.1
   * - input hold
     - 396
     - +17.7 to +42.7
     - -3.2 to +19.1
   * - output, latest
     - 873
     - +27.7 to +85.8
     - +3.7 to +24.1
   * - output, earliest
     - 873
     - -14.6 to +283.9
     - -11.7 to -2.5

.. list-table:: Error after the fix, by corner (ps)
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output, latest
     - Output, earliest
     - Worst
   * - slow
     - -2.3 to +15.1
     - -3.2 to +19.1
     - +3.7 to +24.1
     - -11.7 to -2.5
     - +24.1, ``ld0_resp_valid`` latest
   * - typical
     - -0.7 to +8.3
     - -2.6 to +10.4
     - +1.8 to +16.6
     - -10.4 to +1.7
     - +16.6, same
   * - fast
     - -0.8 to +6.9
     - -3.1 to +6.1
     - -0.5 to +14.4
     - -9.9 to +2.6
     - +14.4, same

What is left is the slew at the pins. The model's arcs are scalar and were taken at an ideal edge,
while the SDC's BUFx4 driver gives the pins a slew (78 ps at core_clk, slow corner), which slows the
first buffer of the clock tree and the first gate of each input path. Every output reads about
13 ps early at the slow corner for that reason. The tolerance of ``make check-liberty`` is 25 ps.
It was set after the first comparison, to cover this slew effect and to fail on faults of the size
found above. The worst figure, 24.1 ps at the slow corner, lies close to it. PASS at all three
corners. ``make check-liberty-selftest`` lowers the setup arc of ``ld0_addr[10]`` by 50 ps in a
copy of the slow model. The check failed on that figure alone (``LIBERTY FAIL slow: 1 figures
beyond 25 ps``, error +57.6 ps), and it refused a missing model (2 passed, 0 failed).

Clock crossings, register to register, from the flat sessions. Skew between the two clock pins at
the chip adds to these, so the hold slacks at the fast corner bound it:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk to cfg_clk, setup / hold (ps)
     - cfg_clk to core_clk, setup / hold (ps)
   * - slow
     - +669.5 / +60.7
     - +520.4 / +72.5
   * - typical
     - +833.8 / +37.8
     - +718.5 / +45.1
   * - fast
     - +918.4 / +28.6
     - +836.1 / +22.5

LEF abstract
------------

write_abstract_lef put the supply pins on M9 only and covered M7 whole, so the reserved tracks
were not open. views.tcl now writes the LEF from the database: the signal pins as placed, the M8
and M9 straps as VDD and VSS pins, a band of 0.096 um open along each reserved M7 track, and
obstructions over everything else on M1 to M9. ``make check-lef`` (scripts/check_lef.py)::

    LEF supply VDD (POWER): M8 5 M9 8
    LEF supply VSS (GROUND): M8 5 M9 8
    LEF M7: 601 reserved tracks, 0 under an obstruction or pin
    LEF .../midships_stb.lef: 1326 pins, 1986 obstruction rectangles
    LEF pins: 1324 in the pin order, 0 off their side, layer or place
    LEF PASS

``make check-lef-selftest``: an obstruction over M7 track 300 (x 19.216 um), ``cfg_clk`` moved
to M4 and ``ld0_addr[10]`` moved to the east edge were each caught and named, a missing LEF was
refused, and the real LEF passed (5 passed, 0 failed). The coverage part of the check also found
the hole left behind by each moved pin.

Other views
-----------

- The netlist is now written without the fill and tap cells, 301,414 instances fewer (8.1 MB in
  place of 20.1 MB). write_verilog had been given a pattern that matched no Liberty cell, since fill
  and tap cells have none, and kept them all. The scripts that ``make signoff`` runs on this file
  passed on it: the four-state reset simulation (``RESET XPROP PASS``, no unknown control value
  from cycle 8 to 95) and the scan shift simulation (every chain shifted 1,465 bits with none
  wrong, 896 s). Both ran directly with scripts/reset_xprop.tcl and scripts/scan_shift.tcl, outside
  make, with the chains of the first sign-off run. The self-tests of those two checks were not run
  again.
- The cell audit of 6_final.odb is copied to the views: zero banned instances, SLVT 5,517 of 67,334
  logic instances (8.2%), PASS.
- The three SPEF files are identical, since ASAP7 has one set of extraction rules.

What was not run
----------------

- Nothing here ran on the new routed database.
- The LEF was not read into a chip-level router. The check reads it with its own parser, which
  fails on any statement it does not know.
- The models were checked only with OpenSTA, against the SDC's own drivers and loads.
