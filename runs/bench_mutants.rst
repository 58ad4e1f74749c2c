Mutants answered by better tests
================================

Runs: ``signoff run signoff/midships_stb.toml --only mutants`` before (commit 35a2af9,
build/lead_signoff_fn) and after (bench of commit 8bbb694 on the RTL of 13c6249, build/tb2/mutants).

Cause
-----

Eleven of 30 drawn mutants survived the first bench. Most sat where the bench never needed an answer:
port 1's store comparators, records with high indices (allocation is find-first-free, so they are
used only when many loads are live), the rollback clear decode, the store check's oldest-region pick
and the second entry of the recovery write buffer.

Fix
---

No design change. The inversion run now fills records 0 to 62 of a port with one load each and sends
probe stores that differ from a hit in exactly one condition (bytes, word, tag bits, store older or
younger by 0, 1, 94 and 95, older than the version read), over both ports, all four region ids and
heads across the wrap: 14 rounds, 504 hit probes, 697 reports. The rollback run fills the ring and
rolls back behind the first region with the head at four slot positions. Both ports stream a load
every cycle through four back-to-back report reads, so that the fourth reads the write buffer's
second entry. The random runs also send loads to words whose store address is still out and hold
some retires back (reports per run rose from 26-30 to 65-68, about half on port 1).

A bench fault was fixed on the way: the generator could stop while a region open was still offered,
so the open was taken without the bench knowing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants caught, all
     - 19 of 30 (63%)
     - 28 of 30 (93%)
   * - mutants caught, control
     - 18 of 20
     - 19 of 20
   * - bench simulation, all runs
     - about 30 s
     - 4.4 s under sign-off's build

The draw moved for four mutants between the two runs, because the RTL changed (commits f845328 and
13c6249). Three survivors remain:

- region_ctrl ``!(retire_take && rg_rollback_region == oldest)`` stuck at 1 shows only when a rollback
  names the region retired in the same cycle, which the interface forbids the core to send.
- recovery_ram's macro enable stuck at 1 writes a free record while the memory is idle; the word is
  written again before any read.
- store_check ``pick_hit0[63]`` stuck at 0 is unreachable: with ready low below three free records and
  allocation lowest first, record 63 of a port is never allocated. This is a design weakness, listed
  as fault T3 in the review table.
