Model scenarios and reset cases on the testbench
================================================

Runs: ``make bench`` on the bench of commit f6f5088 (before) and on the changed bench (after), both
on the frozen RTL. After: ``signoff run signoff/midships_stb.toml --only lock,design,bench,mutants
-j 4``, and the core and configuration reset runs of the changed bench on a scratch copy of the RTL
with two reset faults put in.

Scenarios of the protocol models
--------------------------------

The twelve counterexample scenarios of the protocol models note (section Bench scenarios) were
already phases of ``test=review``, but the design review table still named only the older runs. We
checked each phase against its table and brought three closer to it:

- N3 accepted region 1's retire from 3 cycles after its load, while the table holds ready low in
  cycles 12 and 13. It now requires cycle 14 (4 cycles after the load), which the design meets.
- T1 ran a cycle late, because the wait for region 0's retire counted the cycle of the retire
  itself. The wait now takes the cycle that the table gives, and the opens come in cycles 9 to 11
  and the load in cycle 12, as in the table.
- R4 sent the load again after region 0's retire but did not wait for seq 0 to be freed. It now
  waits, and a last load after the free still gets cause 6.

The design takes three steps later than the tables give, which the interface specification allows.
In R6 and R2, region 0 retires in cycle 7 and not 5. The specification's four-cycle wait after the
store address of cycle 2 rules out cycle 5 under either reading of "the last four cycles", so the
table cycle is wrong. In R5 the
line of seq 1 is accepted in cycle 16 and not 14. The later steps take the cycle from the design.
The scenario phases now share their openings and the line search, which the duplicates tool had
listed.

Resets
------

Both reset runs dropped every valid while the pin was low, so the rule that no port transfers in
reset rested on the readies alone. The reference model does not check the first three core cycles
after core_rst_n falls, or the first three cfg_clk cycles after cfg_rst_n falls. The register reads
and the first-cycle access reached only some of the ports.

- A reset guard in the monitor works from the pins alone. It treats the cycle that ends at an edge
  as in reset when the pin was low two edges of that clock earlier, and fails any handshake on a
  port of that domain, and any response, report, line-write, ``bvalid`` or ``rvalid`` valid, in
  such a cycle. It runs in every reset of every run.
- Every core reset holds every core valid and ``lw_ready`` high while the core logic is in reset.
  In ``test=core_reset`` the first cycle after each reset carries an open, both halves of store 0
  and a load on each port, one of which forwards from that store.
- ``test=core_reset`` keeps its two resets under random and register traffic, one with a line
  write waiting. It adds four directed resets with a report and a load response due two cycles before
  the logic enters reset, one before, in its first cycle and in its second, and a line write waiting.
  During the last of these it reads STATUS, LOADS and CTRL, with CTRL set to 1 beforehand.
- ``test=cfg_reset`` runs three configuration resets under core traffic, with a read response, a
  write response and a lone write address pending. Every AXI valid, ``bready`` and ``rready`` is
  high while the logic is in reset (the write would clear CTRL). A read follows in the first cycle
  after the first reset and a write in the first cycle after the second. A data half sent alone
  after the third must wait for a new address.

On the scratch RTL (``st_data_ready`` and ``s_axi_arready`` gated by a reset delayed one cycle),
the guard failed where the model does not look::

    ERROR cycle 537: transfer in core reset (ld 00 st 01 open 0 retire 0 rollback 0 lw 0)
    ERROR cycle 412: AXI transfer in configuration reset (aw 0 w 0 ar 1)

Fault T4
--------

On the frozen RTL the guard found one fault. The store check's report register is reset
synchronously, but unlike the response and line-write valids its output was not gated by the reset.
A report due in the first cycle of core reset was therefore still valid::

    LISTED MISS cycle 1682: inversion report valid in the first cycle of core reset (design review T4)
    core reset after cycle t+1 of a report hit in t: report and ld1 response due in the first cycle in reset, ...: listed miss T4

The random traffic before the 12-cycle reset met it once too (cycle 537). The bench first counted
this case as a listed miss that left the run passing. That hid a failing test, so we took the
failing test as the reason for an RTL change after the freeze: at 57bf76d the report valid is gated
by the core reset as the others are, and the bench fails any output valid in reset, this one
included. ``make bench`` on 57bf76d passes all twelve runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - bench runs passing
     - 12 of 12
     - 12 of 12 with T4 as a listed miss on the frozen RTL; 12 of 12 at 57bf76d, T4 fixed
   * - cases of ``test=review`` passing
     - 17 of 17
     - 17 of 17
   * - core reset cycles with every core valid high
     - 0
     - 64 in ``test=core_reset``, 4 before each case of ``test=review``
   * - configuration reset cycles with every AXI valid high
     - 0
     - 24
   * - simulation, all runs (``make bench``)
     - 6.7 s
     - 7.0 s
   * - sign-off bench, build and all runs
     - 566 s (previous record)
     - 548 s (runs 4.9 s)
   * - mutants caught, all
     - 29 of 30
     - 29 of 30 (same survivor)
   * - mutants caught, control
     - 20 of 20
     - 20 of 20

Sign-off lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 548 s
    PASS  mutants      2 of 2 items passed, 1305 s
          note: survivor 10 (all): rtl/region_ctrl.sv:82: '!(retire_take && rg_rollback_region == oldest)' stuck at 1

The mutants check ran beside the bench check on 4 cores of a machine busy with other jobs. Most of
its time went to making the mutated netlist (about 9 minutes) and building it (about 10). The mutant
runs took about 2 minutes. The previous record does not give its core count, so its 661 s is not a
like-for-like figure. The changed bench adds 0.3 s of simulation to a pass of all runs.
``test=core_reset`` caught 3 mutants and ``test=cfg_reset`` caught 1.

Not checked
-----------

- Both resets at once, and a pin that changes in the core_clk high phase. The bench changes the
  core pin at the core_clk falling edge only, and the configuration pin in both cfg_clk phases.
- The scenario tables of the protocol models note were not corrected for R6 and R2, and the models
  were not run again.
- Coverage and the netlist runs were not part of these runs.
