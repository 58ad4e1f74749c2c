Runs
====

One row per run that decided something. Figures are at the slow corner (SS, 0.63 V, 100 C) with the
func SDC unless a row says otherwise; the macros have a typical-only view, so every timing figure is
an estimate. Records of the runs are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - synthesis, enable multiplexers, SLOTS 128
     - 94f0475
     - synthesis
     - met (ideal clocks)
     - 0
     - -21.7 (before repair)
     - n/a
     - n/a
     - 77,181
     - 8,652
     - synthesis_field_gates.rst
   * - synthesis, field clock gates, SLOTS 96
     - 83d1f8f
     - synthesis
     - not timed
     - n/a
     - n/a
     - n/a
     - n/a
     - 55,593
     - 7,049
     - synthesis_field_gates.rst
   * - first bench runs on the RTL
     - 35a2af9
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_first_runs.rst
   * - first placement, timing-driven
     - e4975cc
     - detailed placement
     - -30.9
     - -0.073
     - not measured
     - not measured
     - not measured
     - 56,749
     - 8,027
     - placement_first.rst
   * - second placement
     - f845328
     - detailed placement
     - -0.3
     - -0.0005
     - not measured
     - not measured
     - not measured
     - 56,878
     - 8,024
     - placement_first.rst
   * - mutants after the stronger bench
     - 8bbb694
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_mutants.rst
   * - review cases S1 to S4, record reservation
     - cdac1ec
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_review_cases.rst
   * - frozen RTL in the previous outline, tree and routing
     - cdac1ec
     - detailed route, route-fix
     - +0.8 (global-route parasitics)
     - 0
     - +18.7 slow, +10.2 fast
     - 0
     - 1 left by the router, 0 after route-fix
     - 69,647
     - 11,541
     - routing_first.rst
   * - make signoff, clean checkout, frozen outline
     - de37fab, e358eb7
     - GDS, views, sign-off run
     - +13.6 (extracted)
     - 0
     - +19.1 slow, +4.4 fast
     - 0
     - router 0; sign-off 8 (M9.L.1)
     - 70,402
     - 9,684 (sign-off figure)
     - routing_first.rst, signoff_first.rst
   * - early sign-off on the placed database, changed limits (port budget order, outline goals)
     - a357137
     - placement
     - +7.0 (placement parasitics)
     - 0
     - n/a
     - n/a
     - n/a
     - 59,071 (+3,060 taps)
     - 8,222
     - closure_first.rst (lock, placement, exceptions, constrained and sdc PASS)
   * - first closure run: port buffers, tie cells, macro clock buffers, grid pairs
     - b17e5b9, a357137
     - GDS, sign-off run
     - +6.2 (sign-off)
     - 0
     - +18.3 slow, +1.5 fast
     - 0
     - router 0; sign-off 0 judged
     - 71,620
     - 9,800 (sign-off figure)
     - closure_first.rst
   * - bench with reset guard and model scenarios, on the frozen RTL and with T4 fixed
     - f6f5088, 57bf76d
     - bench, mutants, coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_scenarios.rst
   * - protocol models on the record and position rules
     - 57bf76d
     - ``make model``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - doc/models.rst (8 pass, 20 variants fail as expected)
   * - hand-off views and their checks, on the first sign-off database
     - efaee87
     - views
     - +13.6 (views session)
     - 0
     - +19.1 slow, +4.4 fast
     - n/a
     - n/a
     - n/a
     - n/a
     - views_liberty.rst
   * - second closure run: T4 fix, route-fix by threshold swaps, recorded sign-off
     - 57bf76d to 596f9bd
     - GDS, views, sign-off run with --record
     - +2.5 (sign-off)
     - 0
     - +26.2 slow, +1.3 fast
     - 0
     - router 0; sign-off 0 judged
     - 72,050
     - 9,830 (sign-off figure)
     - closure_second.rst, signoff.csv
   * - third closure run: wide gated clock leaves cut, setup swaps in route-fix, recorded sign-off,
       ``make signoff``
     - 9751ebb (flow), a724b57 (record)
     - GDS, views, sign-off run with --record, ``make signoff``
     - +10.0 (sign-off)
     - 0
     - +31.9 slow, +5.0 fast
     - 0
     - router 0; sign-off 0 judged
     - 72,160
     - 9,869 (sign-off figure)
     - closure_third.rst, signoff.csv
   * - fourth closure run: scan chains reordered after the tree, tree-stage hold margin 10 ps,
       ``make signoff`` from an empty build with --record
     - 226bde4
     - GDS, views, ``make signoff`` with --record
     - +16.0 (sign-off)
     - 0
     - +27.8 slow, +3.1 fast
     - 0
     - router 0; sign-off 0 judged in 192 of 228 windows over 12 draws
     - 67,351
     - 9,378 (sign-off figure)
     - closure_fourth.rst, signoff.csv
   * - fifth closure run: spare-cell islands and shared ties, ``make signoff`` from an empty build
       with --record; SIGNOFF FAIL on grid, ir and routing
     - 5e17de7
     - GDS, views, ``make signoff`` with --record
     - +7.2 (sign-off)
     - 0
     - +29.1 slow, +0.8 fast
     - 0
     - router 0; sign-off routing 2 M1 markers; sign-off DRC 0 judged
     - 66,887 (and 1,215 spares and spare ties)
     - 9,484 (sign-off figure)
     - closure_fifth.rst
   * - sixth closure run, release 1.3: rollback clear mended, pin-skew allowance between the
       clocks, ``make signoff`` from an empty build with --record; SIGNOFF PASS
     - fa51e5a
     - GDS, views, ``make signoff`` with --record
     - +17.8 (sign-off)
     - 0
     - +12.7 slow, +4.3 fast
     - 0
     - router 0; route-fix 1 M1 marker of the written database moved; sign-off routing 0; DRC 0 judged
     - 67,021 (and 1,215 spares and spare ties)
     - 9,501 (sign-off figure)
     - closure_sixth.rst
   * - directed testbench, store address in u+0 to u+5 after a load; hand-applied fault at
       rtl/record_array.sv line 118
     - 367cf11
     - RTL simulation, sign-off function steps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_record_known.rst
