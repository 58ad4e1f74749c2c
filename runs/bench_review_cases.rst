Review cases S1 to S4 on the testbench
======================================

Runs: ``make bench`` on a scratch copy of the RTL of commit 6872074 (before the change) with the
new bench, and ``make bench``, ``signoff run signoff/midships_stb.toml --only lock,design,bench``
and ``--only mutants`` on the RTL of commit cdac1ec (after it).

Cause
-----

The later review of the plan (cases S1 to S4 of the design review table) changed the interface
specification in three places. A load positioned more than 96 past F is replayed with cause 3. A
replay keeps its record, reserved for the load's region, and a load takes its region's reserved
record before a free one. A load that finds no record is replayed with cause 7, so ``ldp_ready`` no
longer depends on records and the core no longer keeps eight records free for the oldest region.

The reference model now holds the 64 records of each port, each free, held by a load or reserved
for a region, and predicts cause 7 cycle by cycle from the rule in the interface specification,
section Load records. F is taken after the cycle's frees as one past the newest freed store. The
random core sends at most 64 loads of a region per port, retries a load replayed for cause 3 or 7,
and rolls the next region back when a load of the oldest region gets cause 7. The model still
allows ``ldp_ready`` low only near a recovery read, now with one error per low stretch.

Bench changes
-------------

- New run ``test=review``: one directed test per review case, the twelve scenarios of the protocol
  models note (section Bench scenarios, T2 in its revised form) and a phase of random traffic whose
  oldest region holds its retire back until the ports run out of records. Each starts from a core
  reset and prints one line with what it checked and ``pass`` or ``FAIL``.
- S1 is scaled to 96 slots as in the review table: stores 0 to 89 held, a load at position 110
  with stores 5 and 80 on its word, positions 96 and 97 beside it, position 100 in every cycle
  while the oldest region commits, and the retry once it has.
- S3 also fills all 64 records of both ports under each region id, with a probe store per record,
  and replays loads so that the region's later loads take their records over before the retries
  come with the ports full.
- ``test=retire`` now runs 64 loads of one region on ld0, and ``test=inversion`` requires all 63
  loads of the record sweep in consecutive cycles.

Results per case
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of 6872074
     - RTL of cdac1ec
   * - S1, position too far
     - fail: the load at 110 and the one at 97 read the cache, no cause 3 while the region commits
     - pass: cause 3 at 110 and 97, forwarded from seq 80 at 96, 12 responses with cause 3 then 28
       without, retry forwarded from seq 80
   * - S2, retire held across a report
     - pass
     - pass: retire valid from the cycle of the store address, report 4 cycles later, retire held 30
       cycles and dropped after the rollback, also with the store in the older region
   * - S3, records of one region
     - fail: ld0 takes 63 loads and then holds ready low
     - pass: B's loads in cycles u+1 to u+8 get cause 7, L's retry is forwarded, B's load in the
       cycle after A's retire gets a record, 8 of 8 full-port probe rounds, 448 retries of reserved
       records with the ports full
   * - S4, two recovery reads in a row
     - pass
     - pass: ready low in cycle c+1, reports carry H1, H2, A and B's new bundle
   * - scenarios V1, R6, N3, R11, R5, data half after the load, T1, R1, R2, R3, R4
     - pass
     - pass
   * - scenario T2 (revised)
     - fail: ld0 holds ready low with its records in use
     - pass: 63 younger loads, a further load gets cause 7, L0 takes its reserved record
   * - record pressure
     - hangs: no transfer for 3,000 cycles, the run ends on the bench watchdog
     - pass: 784 of 3,425 loads replayed with cause 7

Lines from the run on the RTL of 6872074::

    ERROR cycle 118: ld0: load of cycle 114 (addr a000001010a8 mask ff pos 142 region 2): outcome 0 cause 0 data 0000000000000000, expected 2 3 0000000000000000
    ERROR cycle 405: ld0_ready low with 1 records free and no recovery read pending
    ERROR cycle 425: ld0 did not take a load of region 0 within 20 cycles (ready 0)
    ERROR cycle 7386: watchdog: no load or store accepted for 3000 cycles (offers ld 11 st 00 retire 0 rollback 0, ready ld 00 retire 0, regions 4, reissue 5/6)

On that RTL ``test=inversion`` and ``test=retire`` fail too, for the same ready held low near a full
port. The other nine runs pass there.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (bench and RTL of 8bbb694 and 13c6249)
     - After (RTL of cdac1ec)
   * - bench runs passing
     - 11 of 11
     - 12 of 12
   * - simulation, all runs
     - 4.4 s
     - 5.9 s under ``make bench`` (review run 1.1 s), 5.8 s under sign-off
   * - mutants caught, all
     - 28 of 30
     - 29 of 30
   * - mutants caught, control
     - 19 of 20
     - 20 of 20
   * - bench_mem_ops_per_100_cycles
     - 300
     - 300

Sign-off lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 566 s
    PASS  mutants      2 of 2 items passed, 661 s
          note: survivor 10 (all): rtl/region_ctrl.sv:82: '!(retire_take && rg_rollback_region == oldest)' stuck at 1

A first mutant run with the bench as committed in cdac1ec caught 27 of 30. The two new survivors
were the reserved-record search of port 0 for region id 2 (record 38) and the store check's hit on
record 63 of port 0 for region id 3, both reached only under one region id. The full-port rounds of
S3 now repeat under every id, and ``test=review`` catches both. The remaining survivor needs a
rollback of the region retired in the same cycle, which the core must not send.

Not checked
-----------

- Two points that the specification left open were settled after these runs, as the RTL and the
  model already behaved: F is one past the newest store freed (section Loads and forwarding), and a
  load removed by a rollback in its own cycle takes no record (section Load records). No test meets
  the second with the port full.
- The scenario tables give the earliest cycles. Where the design takes a retire later, the bench
  moves the later steps with it. N3 does not enforce the table's cycle 14, because the model
  accepts either reading of "the last three cycles" (the design accepted 4 cycles after the load).
- Cause 3 comes only from S1. The random core keeps ``pos - st_free_seq`` within 96.
- The Murphi models were not run again with the new rules, and coverage and the netlist runs were
  not part of these runs.
