Midships-STB release notes, release 1.3
=======================================

The release hands the routed ``midships_stb`` block to chip integration as a set of views, all
written from one routed database (6_final.odb) by ``make views`` into build/views. That database
is the one of the sixth closure run (runs/closure_sixth.rst), built by ``make signoff
SIGNOFF_RECORD=1`` from an empty build folder at fa51e5a. Every step of that run passed, and its
command step gave SIGNOFF PASS with ``--record`` (runs/signoff.csv). Every timing and power figure
that passes through the SRAM macros is an estimate, since their views are typical only. The
integration notes tell how to use the views.

Release 1.3 is the last release that changes the base layers. Against release 1.2 it adds 81
spare-cell islands (1,053 spares and 162 spare ties) and shares the tie cells on constant macro
pins (32 in place of 470). Its RTL clears no held store on a rollback of a region that opened more
than SLOTS past the oldest held store, and its functional SDC holds the crossings between core_clk
and cfg_clk to the chip's 20 ps pin-skew allowance. The outline, pins, grid plan and scan chains'
lengths are those of release 1.2.

.. list-table:: Earlier releases
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Verdict
     - Setup SS / hold FF
     - Routed cells (hold buffers)
   * - 1.0
     - d34ceee
     - second closure run
     - not signed off (clock-pin slew at TT, 114.4 ps)
     - +2.5 / +1.3 ps
     - 72,050 (6,462)
   * - 1.1
     - d71f5ba
     - third closure run
     - SIGNOFF PASS
     - +10.0 / +5.0 ps
     - 72,160 (6,470)
   * - 1.2
     - 226bde4 (build), then the record and documents
     - fourth closure run
     - SIGNOFF PASS
     - +16.0 / +3.1 ps
     - 67,351 (1,650)
   * - 1.3
     - fa51e5a (build), then the record and documents
     - sixth closure run
     - SIGNOFF PASS
     - +17.8 / +4.3 ps
     - 67,021 (1,594), with 1,215 spares and spare ties beside them

The checks below were first run on the database of the first sign-off run (de37fab, resumed at
e358eb7), whose figures are quoted where the release database's were not taken again.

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
     - sign-off LVS and DRC, both passed; DRC judged 212 of the die's 228 windows over 27 draws (see Open items)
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
       PASS on the release database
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
- **Cell audit.** PASS on the release database: zero banned instances, SLVT 5,592 of 64,283 logic
  instances (8.7%).
- **On the release database**, in ``make signoff`` at fa51e5a, the LEF check passed (1,324 pins as
  in the pin order, VDD and VSS on 5 M8 and 10 M9 straps, 601 reserved tracks open, self-test 5 of
  5) and the Liberty check passed with worst errors of +16.5 ps (slow), +7.6 ps (typical) and
  +5.6 ps (fast) against 25 ps (self-test 2 of 2). The views sessions read setup +17.8 ps and hold
  +12.7 ps (slow), +213.1 and +4.9 (typical), +313.8 and +4.3 (fast), the same as sign-off. The
  shift simulation of the release netlist, with the chains as reordered after the tree, shifted
  1,465 bits through each of the 8 chains with none wrong (its self-test, with chain 3 cut, failed
  on 733 bits of that chain), and the four-state reset simulation of the RTL and of the netlist
  found no unknown control value from cycle 8 to 95 (its self-test, without a reset, failed).

Open items
----------

- The models' arcs are scalar and were taken at an ideal edge, so they miss the slew of the chip's
  drivers. On the first database this left errors of up to 24.1 ps against a 25 ps tolerance,
  which was set after that first comparison and leaves little room.
- write_timing_model leaves the SDC's derates out and keeps only the latest path to each output.
  views.tcl moves every arc to flat timing to make up for both. It reads the Liberty text as this
  OpenROAD version writes it, and ``make check-liberty`` must be run again after a tool update.
- The LEF was read only by the project's own check, never by a chip router, and that check does not
  model end-of-line spacing around the open M7 bands.
- The written SDC views name register pins inside the block, so they serve timing of the block
  alone and are not a chip-level SDC.
- The hold buffers are 1,594 of 67,021 routed cells. 634 sit on scan links, 847 in front of logic
  gates on functional paths, 14 on both, 96 in front of register data pins and 3 in front of
  macros (scripts/hold_cells.tcl on the release database). The tree stage repairs hold with a
  10 ps margin, set from one measured run (implementation plan, Hold margins).
- Hold at the fast corner is +4.3 ps and setup at SS +17.8 ps. The worst hold at every corner is
  the crossing from ``scan_in[5]`` into ``s_axi_rdata[5]_reg/SI``, which carries the 20 ps
  pin-skew allowance. Route-fix needed no threshold swap in this run, so its setup and hold swaps
  were last exercised on the fifth closure run's database.
- The shift-mode SDC does not carry the 20 ps pin-skew allowance between the two clocks, so
  sign-off times shift mode without it. scripts/clock_crossing.tcl, with the shift SDC and the
  allowance added in a scratch copy, read crossing hold of +5.3 ps (fast) and +21.4 ps (slow) on
  the release database. The next run that changes the layout should add the term to the shift SDC.
- The reordered chains need 35.9 mm of scan wire, twice the stitch's 18.1 mm (centre to centre).
- The floorplan and scan check (``make check-floorplan``) traces the chains on the placed
  database only. The reordered chains are held by the reorder stage's own read-back and by the
  shift simulation of the final netlist.
- The port buffers (1,274) and design-repair buffers (4,034) were not reduced. The design-repair
  margin stays at 20%, although the slew growth from placement to sign-off measured on this
  database asks for 24.4% near the limit. No pin is over its limit at sign-off (worst 285.0 ps
  against 320) (implementation plan, Design-repair margin).
- The sign-off deck judges a draw of 46 of the die's 228 windows of about 10 um in each run,
  favouring windows with more wires. Over the default draw and seeds 1 to 26 on the release
  database it judged 212 windows, all without a marker (runs/closure_sixth.rst, DRC coverage). The
  16 never judged are sparse windows over the west macros (10) and the commit macros (4) and two at
  the south edge, all among the 36 that release 1.2 left. The draws stopped at hand-in: the last 12
  draws still added 10 windows, and 16 of the 36 were not reached.
- The kit has no antenna rules, so the antenna check has nothing to judge.
