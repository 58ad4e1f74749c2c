Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the
plan. Each fault below was shown with a failing case, and the plan was fixed before the RTL was
written. The protocol models also fail when the fixes of R1 to R6, R11, N1, N3,
V1, T1 and T2 are taken out; each of their counterexamples is a phase of the bench run
``test=review``. The last column names the test or run that covers the fix. Faults found later, while the
specification was written (N), by a second review of the changed architecture (V) and by the first
runs of the testbench (T), follow in the second table, and cases from a later review of the plan (S)
in the third.

.. list-table:: Faults in the plan
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Store 5 (region 1) and load L (region 2, position 15) on one word, L reads slot 5. Region 1
       retires, slots 0 to 9 commit and the oldest held becomes 10. Store 12 then arrives on the
       word. Ages taken from the oldest held make slot 5 look younger than store 12, so no
       inversion is reported.
     - high
     - Age is measured backwards from the record's load position: a hit when ``pos - s`` is smaller
       than ``pos - v``. The record keeps ``pos - v``.
     - bench runs ``test=inversion`` and ``test=review`` (scenario R1)
   * - R2
     - 128 stores to one line, all retired. Commit merges them all, no store to another line can
       arrive, the line never goes out and the core waits for ever. A lone store is never written
       either.
     - high
     - The open line goes out when the next store cannot merge in the following cycle.
     - bench runs ``test=commit`` and ``test=review`` (scenario R2)
   * - R3
     - 64 loads of one port in a region, load 10 replays and its reissue takes a second record, so
       the 64th load finds none and the region can never retire.
     - high
     - A replay releases its record when the response is decided; records come from a free vector.
     - bench runs ``test=retire`` and ``test=review`` (scenario R3)
   * - R4
     - Store 20 and load L (position 21) in one region on one page offset, with a different page tag
       or partial cover. L replays for ever, because store 20 commits only after the region retires.
     - high
     - Replays against a store of the load's own region get their own cause bit, and the core rolls
       the region back.
     - bench runs ``test=forward`` and ``test=review`` (scenario R4)
   * - R5
     - Line A accepted in cycle 200 frees slot 5; a load captured in cycle 200 finds no slot and
       reads the cache before the cache holds store 5.
     - high
     - Slots stay visible for LINE_HOLD cycles after acceptance, and the interface states the rule
       between ``lw_*`` and the load ports.
     - bench runs ``test=commit`` and ``test=review`` (scenario R5)
   * - R6
     - Load L (region 1) reads slot 3; store 8 (region 1) is accepted in cycle 50 and retire in cycle
       51 frees L's record, so the hit in cycle 51 reads a reused record or is lost.
     - high
     - Retire waits until no store of the region is in the store check and no load of the region is
       in a load pipeline; rollback has its own handshake.
     - bench runs ``test=retire`` and ``test=review`` (scenario R6)
   * - R7
     - With the macro's own address latch counted as a further stage, the response is valid in cycle
       5 and the inversion flag in cycle 5 (limit 4).
     - high
     - The select logic drives the macro addresses directly, so the macro is the cycle-2 register.
     - bench figures ``load_latency_cycles`` and ``inversion_latency_cycles``; placed timing of the
       cycle-2 paths
   * - R8
     - The recovery memory stores the load's bundle address, but the load request carries none.
     - high
     - A 28-bit bundle address on ``ld0_*`` and ``ld1_*``, written from the request register.
     - bench run ``test=inversion``
   * - R9
     - About 7,300 buffer cells against 5,000 planned, about 54,000 placed cells at SLOTS = 128.
     - medium
     - The size table carries 7,500 buffers, and SLOTS is set from the first placed count.
     - runs/placement_first.rst (first placement), runs/closure_first.rst (cell count by kind),
       runs/closure_third.rst (release 1.1 count)
   * - R10
     - About 11,000 scan flops and comparators on XNOR2x2 give at least 7,000 um2 of cells, so the
       first outline starts at 56% and not 48%.
     - medium
     - Starting utilization is defined on the floorplan netlist with scan flops in, and the outline
       is recomputed at the first synthesis.
     - floorplan check script (utilization figure), run in CI and by ``make signoff`` (third closure
       run, runs/closure_third.rst)
   * - R11
     - Under one load per cycle, stores in cycles t and t+1 both hit port 0 records; the first read
       displaces a write and the second leaves the next write nowhere to go.
     - medium
     - While a port's write buffer holds data its ready is low. See N1 for the buffer depth.
     - bench runs ``test=inversion`` and ``test=review`` (scenario R11)

.. list-table:: Faults found while writing the specification
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Ready is registered. The buffer fills at the end of cycle t, ready drops in t+1, but the load
       accepted in cycle t still writes its record in t+1. A read in t+1 then meets a full
       single-entry buffer and a new write.
     - medium
     - The write buffer has two entries.
     - bench runs ``test=inversion`` and ``test=review`` (scenario R11)
   * - N2
     - A store half carries no region, so the own-region replay cause, the rollback of the store
       check's stages and the retire check cannot tell a store's region.
     - high
     - The address half carries ``st_addr_region``; the slot keeps it.
     - bench runs ``test=forward`` and ``test=rollback``
   * - N3
     - A load of the retiring region accepted in the cycle before retire allocates its record after
       the retire has released the region's records, so the record outlives its region and is
       released only when the region id is next retired.
     - high
     - Retire also waits until no load of the region was accepted in the last three cycles, and the
       core sends no load or half of a region after offering its retire.
     - bench runs ``test=retire`` and ``test=review`` (scenario N3)
   * - N4
     - Retire ready computed combinationally from ``rg_retire_end`` is an input-to-output path of
       about 190 ps after the port budgets.
     - medium
     - The check uses the end offered in the previous cycle, so ready is a register and rises no
       earlier than the cycle after valid.
     - bench run ``test=retire``
   * - N5
     - At the first synthesis the hold multiplexers in front of the slot and record fields, which the
       restricted list cannot fold into an enable flop, made up about 20,000 of 77,181 cells.
     - medium
     - A clock gate per slot and two per record (allocation and update fields), and SLOTS set to 96.
       Reviewed again (V items below).
     - synthesis counts in the plan, section Size; every bench run
   * - V1
     - Store 3 (region 0) hits load L of region 0 that read the cache; the report is valid in cycle
       24, and a retire of region 0 held high since cycle 21 could be accepted in cycle 24 or 25,
       before the core can roll the region back.
     - high
     - Region control marks every region named by a report, and a marked region never retires; the
       mark is cleared by the region's rollback.
     - bench runs ``test=retire`` and ``test=review`` (scenario V1)
   * - V2
     - Retire of region 0 accepted in cycle 45 and the core holds valid with region 1's end in cycle
       46; ready registered from region 0's request lets region 1 retire one cycle after its last
       store's half.
     - high
     - Retire ready is low in the cycle after any retire is accepted (the RTL already did so; the
       interface now states it).
     - bench run ``test=retire``
   * - V3
     - Four regions open and retire, rollback and open offered in one cycle: open ready is low, so
       "all are accepted" cannot hold.
     - low
     - Open ready follows the count at the start of the cycle; the rule covers handshakes whose
       ready is high.
     - interface text; bench run ``test=rollback``
   * - T1
     - Region 3 retires while its stores are still held; a later region takes id 3 again, and its load
       meets one of the retired stores with partial cover. The replay carried the own-region bit, so
       the core would roll back a region whose conflict clears when the store commits.
     - high
     - The load pipeline clears the bit when the match lies further back from the load position than
       the retire limit.
     - bench runs ``test=review`` (scenario T1), ``test=core_reset`` and ``test=random``
   * - T2
     - Four regions open; the loads of the three younger ones hold all but two records of a port, and
       a replayed load of the oldest region waits for a record that only the oldest region's retire
       would free.
     - high
     - First a rule for the core to keep eight records free for the oldest region. Replaced by the
       fix of S3, which keeps a replayed load's record for its region.
     - bench runs ``test=workload``, ``test=random`` and ``test=review`` (scenario T2 and the
       record pressure phase)
   * - T3
     - Ready drops below three free records and allocation takes the lowest free record, so record 63
       of each port is never allocated (a surviving mutant showed it). A port holds 63 live loads,
       not 64, and one record with its comparator is dead logic.
     - medium
     - Ready no longer depends on records (fix of S3), so all 64 can be allocated.
     - bench run ``test=review`` (64 loads of one region on each port)
   * - T4
     - A store address accepted in cycle t hits a load that read the cache, and ``core_rst_n`` falls
       after cycle t+1. The core logic enters reset on the edge that ends cycle t+3, the same edge
       that loads the report register, so the report is valid in cycle t+4 while the logic is in
       reset. A core that is not reset with the block takes a report for a region that no longer
       exists.
     - low
     - The report valid is gated by the core reset, as the response and line-write valids already
       were. This is the one RTL change after the freeze, made for this failing test; on the RTL
       before it the run fails.
     - bench run ``test=core_reset`` (core reset one cycle after a report hit)

Cases from a later review of the plan were worked through the design as it then stood, at SLOTS = 96.

.. list-table:: Cases from a later review of the plan
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Stores 0 to 89 of older regions are held and the next region will have stores 90 to 109. A
       load hoisted above all of them has position 110, so ``pos - s`` exceeds 96 for every held
       store and the load reads the cache, although stores 5 and 80 cover its word. Store 80 made its
       check before the load existed, so no inversion follows.
     - high
     - A load whose position lies more than 96 past the oldest held store is replayed with cause
       position too far (3). A core that keeps ``pos - st_free_seq`` within 96 never sees it.
     - bench run ``test=review``
   * - S2
     - The core holds retire valid for region R while R's last store address is outstanding. The
       address is accepted in cycle 0 and hits a younger load of R that read the cache, and the
       report is valid in cycle 4. A retire accepted in cycle 4 would free R's stores before the core
       can roll R back.
     - high
     - Already handled by V1: a region named by a report never retires, and the report's own cycle
       counts. The plan's retire rule alone allowed the case.
     - bench runs ``test=retire`` and ``test=review``
   * - S3
     - Region A holds all 64 records of port 0 and the first load of region B waits with valid high.
       A's last load replays and frees its record, B's load takes it, and A's retry finds no record.
       A cannot retire without it and B cannot retire before A, so the port hangs.
     - high
     - A replay keeps its record, reserved for the load's region until the region retires or is
       rolled back, and a load takes its region's reserved record before a free one. A load that
       finds no record is replayed with cause no record (7) instead of holding ready low, so an
       older retry can reach the port.
     - bench run ``test=review``
   * - S4
     - In cycle c load A writes the recovery memory while an inversion reads it, and A's write waits
       in the buffer. Load B, accepted in c, meets a second read in c+1 and its write is lost, so a
       later report carries a stale bundle address.
     - high
     - Already handled by N1: the buffer has two entries that reads bypass, and ready stays low while
       the buffer holds data.
     - bench runs ``test=inversion`` and ``test=review``
