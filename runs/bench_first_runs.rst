First testbench runs on the RTL
===============================

Runs: ``make bench`` and ``signoff run signoff/midships_stb.toml --only lock,design,bench,mutants``
(build/lead_signoff_fn), at commit 35a2af9.

Cause
-----

The first runs of the bench, written from the interface specification alone, failed all eleven runs.
Three causes were found, in this order:

- Inputs that the stimulus tasks drove at the falling edge were not evaluated by the simulator until
  the next rising edge, so every transfer was seen one cycle late by the design and not by the bench
  (``ld0 v1 r1`` sampled at edge 17, ``accept`` low until edge 18). The bench now drives its inputs
  from a process of its own, a quarter period after the falling edge. A latency probe of our own
  (load accepted at edge 12, response sampled at edge 16) confirmed four cycles.
- A design fault: a retired store keeps its region id, which a younger region may hold again, so a
  replay against it carried the own-region bit (``outcome 2 cause 5, expected 2 1``). The load
  pipeline now compares the match's distance with the retire limit's (fault T1 of the review table).
- A stimulus deadlock: younger regions' loads held every record while a replayed load of the oldest
  region waited (fault T2). The interface now requires the core to keep eight records free for the
  oldest region.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - bench runs passing
     - 0 of 11
     - 11 of 11 (220 s under sign-off, about 30 s of simulation)
   * - bench_mem_ops_per_100_cycles
     - 12
     - 300
   * - bench_load_latency_cycles
     - 5 (transfers seen late)
     - 4
   * - bench_inversion_latency_cycles
     - not reached
     - 4
   * - mutants caught (all / control)
     - not run
     - 19 of 30 / 18 of 20

Sign-off lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 220 s
    FAIL  mutants      1 of 2 items passed, 438 s
          fail all: 63.333 % (at least 85), 19 of 30 caught

Left open
---------

Eleven mutants survive, most in the port-1 store comparators, high record indices, the rollback clear
decode and the second entry of the recovery write buffer. Each needs a better test.
