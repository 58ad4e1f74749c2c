Midships-STB release notes (draft)
==================================

The release hands the routed ``midships_stb`` block to chip integration as a set of views, all
written from one routed database (6_final.odb) by ``make views`` into build/views. The block is not
signed off (see Open items), so the release goes out from the best routed database, and every
timing and power figure that passes through the SRAM macros is an estimate, since their views are
typical only. The integration notes (doc/integration.rst) tell how to use the views.

This draft describes the views as built from the database of the first sign-off run (``make
signoff`` from a clean checkout of de37fab, resumed at e358eb7). A new routed database is being
built, and the release will be made from it once its views pass the checks below again.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
     - Checked by
   * - layout
     - midships_stb.gds
     - the final stage (flow/pnr/finish.tcl), copied
     - sign-off LVS (passed) and DRC (the M9 markers under Open items)
   * - abstract
     - midships_stb.lef
     - flow/pnr/views.tcl, from the database
     - ``make check-lef`` and its self-test
   * - timing models, slow, typical and fast
     - midships_stb_CORNER.lib (latest paths, for setup) and midships_stb_CORNER_early.lib
       (earliest paths, for hold)
     - write_timing_model, then each arc moved to flat timing with derates
     - ``make check-liberty`` against flat timing of each corner
   * - gate-level netlist with the scan chains
     - midships_stb.v
     - write_verilog, without fill and tap cells
     - shift and four-state reset simulations (``make scan-shift``, ``make reset-xprop``), both
       PASS on the first database
   * - parasitics, per corner
     - midships_stb.CORNER.spef
     - extract_parasitics with the kit's rules
     - flat timing of the views session, against the sign-off run
   * - constraints, per mode
     - midships_stb.func.sdc, midships_stb.shift.sdc
     - write_sdc from the timer
     - not checked as written, but the views session and sign-off read the committed SDC they come
       from
   * - pin order
     - midships_stb.pin_order
     - flow/pnr/pins.tcl at the floorplan
     - the floorplan check (pin sides) and ``make check-lef`` (LEF against it)
   * - cell audit of the routed database
     - midships_stb.cell_audit.txt
     - flow/kit/check_kit.tcl on 6_final.odb
     - is itself the check: zero banned instances, SLVT at most 25%

How each was checked
--------------------

- **Flat timing of the views.** Each corner's session reads the SPEF, the functional SDC and the
  SPEF again, as sign-off does, and prints its worst slacks. On the first database they read setup
  +13.6 ps and hold +19.1 ps (slow), +173.0 and +15.5 (typical), +258.8 and +4.4 (fast), the same
  as the sign-off run. The earlier views printed hold -37.4 ps at the slow corner, because they timed
  the block without its input drivers (runs/views_liberty.rst).
- **LEF.** ``make check-lef`` (scripts/check_lef.py) reads the LEF, the DEF's track grid, the
  technology LEF and the pin order. It fails when a reserved M7 track lies under an obstruction or
  pin, when a pin is off the side, layer or place of the pin order, when VDD or VSS has shapes off
  M8 and M9, and when any spot of M1 to M9 is left open outside the reserved bands. On the first
  database: 1,324 pins as in the pin order, VDD and VSS with 5 M8 and 8 M9 straps each, 601
  reserved tracks open, every layer covered, PASS. ``make check-lef-selftest`` shows it failing on a
  copy with an obstruction over one reserved track, on one with a north pin moved to M4, on one
  with a west pin moved to the east edge, and on a missing LEF.
- **Liberty.** ``make check-liberty`` (scripts/liberty_compare_flat.tcl and
  scripts/liberty_compare_model.tcl) times every constrained port of the load, store, region,
  status, inversion, line-write and AXI4-Lite interfaces twice at each corner: flat, from the
  routed database with its SPEF and the functional SDC, and through the two models in a wrapper with
  the same clocks, uncertainty, drivers and loads. It compares the latest and earliest input
  arrivals that meet setup and hold and the latest and earliest output arrivals. The tolerance is
  25 ps. On the first database every corner passed, with a worst error of +24.1 ps (slow), +16.6 ps
  (typical) and +14.4 ps (fast), all on the latest output of ``ld0_resp_valid``. The figures are in
  runs/views_liberty.rst. ``make check-liberty-selftest`` shows the check failing on a model with
  one arc moved by 50 ps and on a missing model.
- **Cell audit.** PASS on the first database: zero banned instances, SLVT 5,517 of 67,334 logic
  instances (8.2%).

Open items
----------

- Rebuild every view from the new routed database and run ``make check-lef``, ``make
  check-lef-selftest`` and ``make check-liberty`` on it. The figures of this draft and of the
  integration notes (clock insertion, power, IR drop, chain lengths, the model errors) then change
  to that database's.
- The sign-off items of signoff/pending stay open on the first database: eight M9 minimum-length
  markers at the north core edge, clock pin slew at the typical corner, data pin slew and
  unbuffered ports. A full sign-off run on the new database decides them.
- The models' arcs are scalar and were taken at an ideal edge, so they miss the slew of the chip's
  drivers. On the first database this left errors of up to 24.1 ps against a 25 ps tolerance, which
  leaves little room on the new database.
- write_timing_model leaves the SDC's derates out and keeps only the latest path to each output.
  views.tcl moves every arc to flat timing to make up for both. Each shift is measured, so the step
  stays right if a later OpenROAD changes either behaviour, but it reads the Liberty text as this
  version writes it, and ``make check-liberty`` must be run again after a tool update.
