Protocol models
===============

Two Murphi models hold the forwarding, record, inversion, commit and rollback rules of the interface
specification at the smallest size at which requests collide. The message model treats every
transfer between the core and the block as one message and asks whether the rules keep data,
order, ownership and progress. The pipeline model steps the block one cycle at a time through the
tables and stages of the implementation plan and asks whether every response, report and free comes
in the cycle the interface specification names. Both follow the record and position rules of the
frozen RTL. A replay keeps its record, reserved for the load's region, and a load takes its region's
reserved record before a free one. A load that finds neither is replayed with cause no record (7),
so the load port no longer waits for records, and a load positioned more than SLOTS past the oldest
held store is replayed with cause position too far (3).

``make model`` (mk/model.mk) generates each checker with rumur, compiles it with
``gcc -O2 -mcx16``, runs it on two threads and fails on any error, on a deadlock, or on a run that
gives no result within five minutes. The sources are model/murphi/messages.m and
model/murphi/pipeline.m, and the outputs go to build/murphi.

Size
----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Message model
     - Pipeline model
   * - slots
     - 2
     - 2
   * - sequence numbers (index and wrap bit)
     - 4
     - 4
   * - regions in the ring
     - 2
     - 2
   * - load ports
     - 1
     - 2
   * - records per port
     - 2, or 1 in the records configuration
     - 1 to 3 by configuration
   * - loads the core keeps at once
     - 2
     - 2 in flight
   * - store numbers a load can be hoisted above
     - 0 to 2
     - 0, or 1 in the far configuration
   * - words
     - 2, one page offset and two page tags
     - 2, the same
   * - bytes of a word
     - 2
     - 2, loads read both

The two words share a page offset, so a store of one word matches a load of the other and gives the
replay for a differing tag. They lie in different lines, so a store of the other word cuts a line
write. Two regions are the fewest at which a store of an older region and a store of the load's own
region can be told apart. The record keeps only page tag bits [19:12], and the models give the two
words different bits there, because a false hit from equal bits costs no more than a needless
rollback.

Two slots with the wrap bit are also the smallest size at which a load can lie more than SLOTS past
the oldest held store: two held stores of an older region, and a load of the next region hoisted
above a store number that the core has not yet allocated.

Message model
-------------

The core keeps a program order. It allocates sequence numbers within the window that
``st_free_seq`` allows, sends the two halves of each store in any order, and sends each load in the
newest open region. A load goes at its place in program order, or hoisted above up to two store
numbers not yet allocated, so it runs ahead of every older half not yet sent. A region spans at most
SLOTS numbers, and the core closes it only after it has allocated every number that its loads were
hoisted above. It opens regions, offers retire for the oldest one once its halves are sent and its
loads have answered, and rolls a region back for one of three reasons: an inversion report, an
own-region replay, or a no-record replay of a load of the oldest open region. In the last case it
rolls back the oldest younger region that holds records. The block answers every message at once,
except that an inversion report travels to the core as a message of its own, because its four-cycle
latency is what lets it cross a retire offer. A retire is an offer followed by an acceptance, and a
rollback of the offered region withdraws the offer. Commit merges the next committable store into
the open line, the line write goes out at a free moment, and the slots are freed only after the
cache has the line, which is the LINE_HOLD rule at this level.

A load takes the record that a replay of its region left reserved, else a free one, and is replayed
for no record when there is neither. A replay keeps its record reserved until the region retires or
is rolled back. The records of the port are interchangeable, so the model declares them as a
scalarset. Which of two hits of one region is reported then follows the checker's canonical order,
a choice that the specification leaves free.

It checks, as assertions in the message handlers and as invariants:

- A load's match is the youngest older visible store in program order, found again from the core's
  own list. The block finds it among the SLOTS numbers below the position, and the two agree only
  while loads too far ahead are replayed.
- A cache read never misses a committed store.
- No region retires while it holds a load that returned a value an older store has since changed.
- Commit goes in sequence order, slots lie in the window of ``st_free_seq``, a half never lands in a
  slot that holds another number, each live record belongs to one finished load, and no live record
  lies more than SLOTS past the oldest held number.
- A load sent again after a replay that kept its record finds a record, unless a new load of its
  region has taken a reserved record since.
- A message that the receiving state does not expect is an error (a second half, a half outside the
  window or for a closed region, a report for a closed region or a load of another region).
- Every replay clears. The core may stop issuing at any moment, after which the model must reach
  the empty state. Rumur reports a state from which no rule makes progress as a deadlock, and the
  liveness property "every replay clears" holds if a state without a waiting replay can always be
  reached.

Once the core has stopped, it still allocates the numbers that it has hoisted loads above. A replay
against a store of an older region then clears when that store commits, a replay for position too
far when the older regions have retired and committed, and a replay for no record when an older
region retires or a younger one is rolled back. A replay against a store of the load's own region
stays until the core rolls the region back, which the core learns from the own-region bit.

It leaves out cycles, the second load port, the line closing after five stores, CTRL.MERGE = 0,
bytes within a line, resets and the registers. At most one report is in flight, because the block
takes no store address while the core has not yet taken the last report. A region holds at most as
many loads as a port has records, which the translator guarantees. The model runs in two
configurations. In loads, with two records, no load lacks a record. In records, with one, loads of
the two regions compete for it.

Pipeline model
--------------

One rule advances every stage by one cycle. Its parameters are the core's inputs in that cycle,
which are a load on each port, one store half, and one of open, rollback, rollback with open, an
early retire offer or ``lw_ready``. The model holds the slots with their data and tag memories and
the store write registers, both load pipelines in cycles 1 to 4, the records with their valid and
reserved bits, the recovery memories with their two-entry write buffers, the store check in cycles
1 to 4, commit with the open line, the line write and the LINE_HOLD count, the delay of
``st_free_seq``, and region control with its registered retire ready. Only the stalls and bypasses
of the plan are present. The recovery read wins over a record write, a read takes the youngest
buffer entry of its record, and a load port drops ready while its buffer holds data, which is now
the only reason for ready to drop.

The record search of cycle 0 reads the records as they stood at the start of the cycle and skips
the record that the load of the previous cycle is taking. A record that a replay reserves in cycle 3,
or that a retire or rollback frees, therefore counts only from the next cycle. The load pipeline
judges position too far in cycle 1 against the oldest held number, which by then includes the frees
of the acceptance cycle.

For each load the model computes, in the cycle of acceptance, the outcome, cause, own-region bit and
data that the interface specification gives it. The record rule is taken from the records at the
start of that cycle, position too far from the oldest held number after its frees, and the match in
program order from the core's list of stores. The response is compared with them in cycle 4. For
each store address it computes the set of records that the specification says are hit, removes the
records of regions rolled back since, and compares the report in cycle 4 with that set. A report
must appear when the set is not empty, and it must name a member of the set, of the oldest region,
on port 0 when both ports hold a hit of that region. It further checks that the recovery data read
for a report is the load's own (no lost write), that retire never releases a record a store check
still needs, that no load of a retiring region is still in the pipeline, that no region retires in
or after the cycle of a report against it, and that a cache read is issued only where the cache
already has every committed line. Covers show that every meeting of the interface specification,
section Where requests meet, occurs, except two stores to one byte of a line and the register
accesses, which the model does not hold.

Rumur copies the state for every combination of inputs, so we keep the inputs narrow. The core
sends at most one store half a cycle, the cache accepts a line write only in a cycle without region
control, and the core allocates one sequence number a cycle into the newest open region. It sends a
replayed load again on the port that it used before, where its record is reserved. When a load of
the oldest open region gets no record, it rolls back the oldest younger region that holds records
on that port. It offers retire by itself once the region's loads have answered, or early, with loads
still in the pipeline, when the early offer is chosen. Each run is a program of a few stores and
loads from reset, and the model runs in the configurations below.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Stores
     - Load requests
     - Ports
     - Records
     - Commit
     - Meetings it covers
   * - ports
     - 2
     - 2
     - 2
     - 2
     - no
     - store address and load in one or adjacent cycles, both ports on one slot, report and retire,
       rollback with halves and loads
   * - commit
     - 3
     - 1
     - 1
     - 2
     - yes
     - slot reuse under the wrap bit, line write back-pressure, loads around LINE_HOLD
   * - recovery
     - 2
     - 3
     - 1
     - 3
     - no
     - two report reads meeting two record writes on one recovery memory
   * - nolag
     - 3
     - 1
     - 1
     - 2
     - yes
     - the commit configuration with ``st_free_seq`` undelayed
   * - far
     - 3
     - 1
     - 1
     - 2
     - yes
     - the commit configuration with a load hoisted above one store number, replayed for position
       too far, or within reach only through a store freed in its own cycle
   * - records
     - 1
     - 4
     - 2
     - 1
     - no
     - loads without a record on either port, a replay keeping its record in the cycle in which a
       load of its region is accepted, reserved records taken again and freed by retire and rollback

The pipeline model leaves out longer programs and so longer runs of one line, loads of one byte (no
load misses a store by its mask), a store address and data half in one cycle, a line write accepted
in a cycle with region control, bytes within a line, the eight-cycle bound on a line write, the
commit read and merge as two stages (the model merges in the cycle of the read), resets and the
registers. It leaves out hoisted loads outside the far configuration and a replayed load sent again
on the other port. It does not hold the core to the translator's bound on the loads of a region,
so a region may have more loads than a port has records, which only adds cases.

Results
-------

The figures come from one ``make model`` on a 15-core machine busy with other jobs (load average
about 12), with two threads a run, and vary with the load on the machine. The whole target took 19
minutes, of which compiling the 28 checkers, two at a time, took about six. The message model in
the loads configuration is the longest run, 88 s inside the limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time (s)
   * - messages
     - pass
     - 4,762,524
     - 212
   * - messages-records
     - pass
     - 1,218,416
     - 53
   * - pipeline-ports
     - pass
     - 824,877
     - 141
   * - pipeline-commit
     - pass
     - 208,080
     - 30
   * - pipeline-recovery
     - pass
     - 779,351
     - 125
   * - pipeline-no-lag
     - pass
     - 259,650
     - 38
   * - pipeline-far
     - pass
     - 240,576
     - 77
   * - pipeline-records
     - pass
     - 109,311
     - 13

The other 20 runs each break one rule and must fail with a named error, which shows that the check
can fail. Every one did, within 49 s. With two threads the search order varies, so a run may print a
different trace of the same fault.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule broken
     - Error reported
   * - messages-age-from-head
     - store check ages taken from the oldest held slot (design review, R1)
     - region retired with a load that read a stale value
   * - messages-line-waits
     - open line closes only for a store of another line (R2)
     - deadlock
   * - messages-replay-keeps
     - a replay keeps its record as a live record (R3)
     - invariant "record owned by a finished load"
   * - messages-no-own-cause
     - no own-region bit in the replay cause (R4), one load
     - liveness "every replay clears"
   * - messages-free-early
     - slots freed before the cache has the line (R5)
     - cache read misses a committed store
   * - messages-retire-reported
     - retire of a region named by a report (V1)
     - region retired with a load that read a stale value
   * - messages-no-reserve
     - a replay frees its record (S3, T2), one record
     - load sent again after a replay finds no record
   * - messages-ready-on-records
     - no replay for no record, a load waits at the port until a record is free (S3, T2), one
       record
     - deadlock
   * - messages-no-far
     - no replay for position too far (S1), one record
     - invariant "record positions stay within the window"
   * - messages-no-record-rollback
     - the core does not roll back younger regions when a load of the oldest region gets no record,
       one record
     - liveness "every replay clears"
   * - messages-position-wraps
     - the core sends a load twice SLOTS past ``st_free_seq``
     - load match differs from the youngest older visible store
   * - pipeline-retire-reported
     - retire of a region named by a report (V1)
     - retire accepted in or after the cycle of an inversion report for its region
   * - pipeline-retire-early
     - retire without the four-cycle wait for store addresses (R6)
     - retire releases a record that a store check still needs
   * - pipeline-retire-loads
     - retire without the three-cycle wait for loads (N3)
     - retire with a load of the region still in the load pipeline
   * - pipeline-one-entry
     - a recovery write buffer of one entry (R11, N1)
     - recovery write lost
   * - pipeline-short-hold
     - slots freed one cycle before LINE_HOLD ends (R5)
     - cache read misses a committed store
   * - pipeline-present-late
     - data present taken in load cycle 2
     - load outcome differs from its meaning at acceptance
   * - pipeline-own-by-id
     - own-region bit from region ids, retired stores included (T1)
     - own-region bit differs from its meaning at acceptance
   * - pipeline-no-far
     - no replay for position too far (S1)
     - invariant "record positions stay within the window"
   * - pipeline-reserve-seen
     - a load sees the record reserved at the end of its own cycle
     - replay cause differs from its meaning at acceptance

Without position too far, the first check to fail in both models is the record of the load that
lies too far ahead, before any store could report against it. In a copy of the message model
without that invariant, the same fault failed one step later in the check of the load's match
(525 states), which is the stale read of the design review's case S1 itself.

Findings and decisions
----------------------

- The interface specification as it now stands passes both models. The faults V1, T1, S1 and S3 of
  the design review each fail a model when their fix is taken out, and so do R1 to R6, R11, N1 and
  N3. The case of T2 now fails when the fix of S3, which replaced the core's reserve of eight
  records, is taken out. Without the reservation a replayed load finds no record when it is sent
  again. Without the no-record replay, a load of a younger region that waits at the port for a
  record holds back the retry of the older region, and neither region can retire.
- Positions are compared modulo 192, so a load whose position lies exactly 192 past F (interface
  specification, section Loads and forwarding) looks as if it lay at F. No held store is then older
  than it, position too far does not apply, and the load reads the cache although every held store
  is older in program order. The held stores made their check before the load existed, so no report
  follows. The rules allow the case: older regions hold all 96 slots and the load closes a region of
  96 stores, hoisted above all of them (scenario below). The models' core keeps
  ``pos - st_free_seq`` below 192, and messages-position-wraps shows the failure without that bound.
  The interface specification does not state the bound yet. It should be added to section Loads and
  forwarding as a rule for the core.
- A reservation belongs to a port and a region, not to a load. A new load of the region takes a
  reserved record before a free one, and a load sent again on the other port takes a record there,
  so a replayed load can still get cause 7 when it is sent again. The sentence of the specification
  that a replayed load always finds a record holds for a load sent again on its own port before
  another load of its region has been accepted. The other cases cost a retry but never block
  progress, because records of older regions come free when they retire and the rollback rule
  covers the oldest region. The models' core sends a replayed load again on its own port, and the
  message model's check drops the promise once a new load of the region has taken a reserved
  record.
- The record search must read the records as they stood at the start of the cycle. The earlier
  pipeline model let a load take a record released in its own cycle, which the RTL never did.
  pipeline-reserve-seen shows that the rule of the specification (section Load records, and the
  replay row of section Where requests meet) tells the two apart.
- Position too far is judged against the oldest held number after the frees of the acceptance cycle,
  which the load pipeline reads in cycle 1. The far run reaches a load that is within reach only
  through a store freed in its own cycle, and its response follows the specification.
- The own-region bit must come only from stores that have not retired. A retired store still held
  by its line write keeps the id of its region, and once the ring reuses that id a younger load
  would see it as its own. The interface specification, section Replay causes, states that a
  store of a retired region never belongs to the load's own region.
- Data present must be taken from the cycle 1 compare of the load. A present bit read in cycle 2
  would forward a data half accepted in the cycle after the load, whose memory write lands on the
  same edge as the load's read.
- The three-cycle lag of ``st_free_seq`` is margin. With it, no half ever reaches a slot in the
  cycle in which a load reads the slot's earlier store. Without it this happens (3,052 times in
  the nolag run) and is harmless, because the store write register writes the memory one cycle after
  the half and a read and write of one word in one cycle return the old word. We keep the lag.
- Progress is checkable in the message model only because the core rolls back on nothing but a
  report, an own-region replay or a no-record replay of the oldest region, and because it may stop
  issuing at any time, after which every region must retire or roll back. A core that rolls back at
  will would hide every livelock. messages-no-record-rollback shows that the rollback rule of
  section Load records is needed: without it the oldest region waits for ever for a record that a
  younger region holds.
- Region ids matter only through their ring order, so both models rename them after each retire to
  keep the oldest open region at id 0, and the pipeline model orders its interchangeable load
  entries. The message model treats its records as interchangeable too. A memory word that no held
  store owns and no load will read is dropped from the state. These steps keep every run within the
  time limit.

Bench scenarios
---------------

Each counterexample below is a directed run. Cycles count from 1 at the first transfer after reset,
a store number is taken when its region is open, and a retire offered in cycle k is accepted in
cycle k + 1 at the earliest. W is a word, W2 a word of the same page offset with another page tag,
and "all bytes" is a mask of 0xFF. Where a scenario comes from the message model, the cycles are the
earliest that the interface specification allows.

Report against a region offered for retire (V1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Cycle
     - Port
     - Transfer or expected output
   * - 1
     - rg_open
     - seq 0, region 0
   * - 2
     - st_addr
     - seq 0, W, all bytes, region 0
   * - 3
     - ld0
     - load W, all bytes, position 2, region 0
   * - 3
     - st_data
     - data of seq 0
   * - 4
     - st_addr
     - seq 1, W, all bytes, region 0, which hits the load while its read is not yet known
   * - 7
     - ld0
     - response forwarded with the data of seq 0
   * - 7
     - st_data
     - data of seq 1
   * - 7
     - rg_open
     - seq 2, region 1
   * - 8
     - inv
     - report of region 0, port 0, with the load's bundle
   * - 8
     - rg_retire
     - region 0 offered with end 2, the core having seen no report yet
   * - 9 on
     - rg_retire
     - ready stays low, a rollback of region 0 is accepted, and region 0 never retires


Retire next to a late store address (R6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Cycle
     - Port
     - Transfer or expected output
   * - 1
     - rg_open
     - seq 0, region 0
   * - 2
     - st_addr
     - seq 0, W, all bytes, region 0
   * - 2
     - rg_open
     - seq 1, region 1
   * - 3
     - st_data
     - data of seq 0
   * - 4
     - rg_retire
     - region 0 offered with end 1 and accepted in cycle 5
   * - 5
     - ld0
     - load W, all bytes, position 2, region 1
   * - 5
     - st_data
     - data of seq 1
   * - 6
     - st_addr
     - seq 1, W, all bytes, region 1
   * - 6
     - rg_open
     - seq 2, region 2
   * - 8
     - rg_retire
     - region 1 offered with end 2 before the load has answered
   * - 9
     - ld0
     - response forwarded with the data of seq 0
   * - 9, 10
     - rg_retire
     - ready low, because a store address of region 1 came in cycle 6
   * - 10
     - inv
     - report of region 1, port 0
   * - 11 on
     - rg_retire
     - ready low until region 1 is rolled back


Retire next to a late load (N3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Cycle
     - Port
     - Transfer or expected output
   * - 1
     - rg_open
     - seq 0, region 0
   * - 2
     - rg_open
     - seq 1, region 1
   * - 3
     - st_addr
     - seq 1, W, all bytes, region 1
   * - 4
     - st_addr
     - seq 0, W, all bytes, region 0
   * - 7
     - st_data
     - data of seq 0
   * - 8
     - rg_retire
     - region 0 offered with end 1 and accepted in cycle 9
   * - 10
     - ld0
     - load W, all bytes, position 2, region 1
   * - 10
     - st_data
     - data of seq 1
   * - 10
     - rg_open
     - seq 2, region 2
   * - 12
     - rg_retire
     - region 1 offered with end 2 while the load is in the pipeline
   * - 12, 13
     - rg_retire
     - ready low, so region 1 retires no earlier than cycle 14
   * - 14
     - ld0
     - response forwarded with the data of seq 1


Two report reads meeting two record writes (R11, N1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Cycle
     - Port
     - Transfer or expected output
   * - 1
     - rg_open
     - seq 0, region 0, which takes seq 0 and 1
   * - 3
     - ld0
     - load L1, W, all bytes, position 2, region 0
   * - 5
     - st_data
     - data of seq 0
   * - 6
     - st_addr
     - seq 1, W, byte 1, region 0, which hits L1
   * - 7
     - ld0
     - response of L1 is cache
   * - 7
     - ld0
     - load L2 like L1
   * - 7
     - st_addr
     - seq 0, W, all bytes, region 0, which hits L1
   * - 8
     - ld0
     - load L3 like L1, while L2's recovery write meets the read for seq 1 and waits in the buffer
   * - 9
     - ld0
     - ready low, while L3's recovery write meets the read for seq 0 and takes the second entry
   * - 10
     - inv
     - report of region 0, port 0, with L1's bundle
   * - 11
     - inv
     - report of region 0, port 0, with L1's bundle
   * - later
     - ld0
     - ready high once the buffer has drained, and a report against L2 or L3 carries its own bundle
       (give them a word of their own and a later store to it)


Loads around the end of LINE_HOLD (R5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Cycle
     - Port
     - Transfer or expected output
   * - 1
     - rg_open
     - seq 0, region 0
   * - 2
     - rg_open
     - seq 1, region 1
   * - 3
     - st_addr
     - seq 1, W, all bytes, region 1
   * - 4
     - st_addr
     - seq 0, W, all bytes, region 0
   * - 7
     - st_data
     - data of seq 0
   * - 8
     - rg_retire
     - region 0 offered with end 1 and accepted in cycle 9
   * - 10
     - st_data
     - data of seq 1
   * - 11
     - lw
     - line of seq 0 valid with lw_ready low
   * - 11
     - rg_retire
     - region 1 offered with end 2 and accepted in cycle 12
   * - 12
     - lw
     - lw_ready high, line of seq 0 accepted
   * - 14
     - lw
     - line of seq 1 accepted, so a = 14
   * - 17
     - ld0
     - load W, all bytes, position 2, forwarded with the data of seq 1 (cycle a + LINE_HOLD - 1)
   * - 18
     - ld0
     - the same load gets cache, and the cache returns the line accepted in cycle 14


Data half in the cycle after the load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Cycle
     - Port
     - Transfer or expected output
   * - 1
     - rg_open
     - seq 0, region 0
   * - 2
     - st_addr
     - seq 0, W, all bytes, region 0
   * - 3
     - ld1
     - load W, all bytes, position 2, region 0
   * - 4
     - st_data
     - data of seq 0
   * - 7
     - ld1
     - response replay with cause 4 (data not present, own region)


Retired store under a reused region id (T1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Cycle
     - Port
     - Transfer or expected output
   * - 1
     - rg_open
     - seq 0, region 0, which takes seq 0 and 1
   * - 2
     - st_addr
     - seq 0, W, all bytes, region 0
   * - 3
     - st_addr
     - seq 1, W, byte 1, region 0
   * - 5
     - st_data
     - data of seq 0
   * - 6
     - st_data
     - data of seq 1
   * - 6
     - rg_open
     - seq 2, region 1
   * - 7
     - rg_retire
     - region 0 offered with end 2 and accepted in cycle 8
   * - 8 on
     - lw
     - lw_ready low, so both stores stay held
   * - 9 to 11
     - rg_open
     - seq 2 three times, regions 2, 3 and 4, the last with id 0 again
   * - 12
     - ld0
     - load W, all bytes, position 2, region 4
   * - 16
     - ld0
     - response replay with cause 1 (partial cover, bit 2 clear)


Store address after the load's version has been freed (R1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Cycle
     - Port
     - Transfer or expected output
   * - 1
     - rg_open
     - seq 0, region 0
   * - 2
     - st_addr
     - seq 0, W, all bytes, region 0
   * - 3
     - st_data
     - data of seq 0
   * - 3
     - rg_open
     - seq 1, region 1
   * - 4
     - st_data
     - data of seq 1
   * - 5
     - ld0
     - load W, byte 0, position 2, region 1
   * - 6
     - rg_retire
     - region 0 offered with end 1, so seq 0 commits
   * - 9
     - ld0
     - response forwarded with the data of seq 0
   * - a
     - lw
     - line of seq 0 accepted, freed at the end of cycle a + 4
   * - a + 5
     - st_addr
     - seq 1, W, all bytes, region 1
   * - a + 9
     - inv
     - report of region 1, port 0, with the load's bundle


Lone retired store (R2)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Cycle
     - Port
     - Transfer or expected output
   * - 1
     - rg_open
     - seq 0, region 0
   * - 2
     - st_addr
     - seq 0, W, byte 1, region 0
   * - 3
     - st_data
     - data of seq 0
   * - 4
     - rg_retire
     - region 0 offered with end 1 and accepted in cycle 5, with no store after it
   * - by 13
     - lw
     - line of seq 0 valid, lw_ready high throughout


Repeated replays (R3)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Cycle
     - Port
     - Transfer or expected output
   * - 1
     - rg_open
     - seq 0, region 0
   * - 2
     - st_addr
     - seq 0, W, all bytes, region 0, data half held back
   * - 3, 8, 13 and on
     - ld0
     - load W, all bytes, position 1, region 0, sent again after each response, 70 times, each
       accepted in the cycle offered and answered with replay, cause 4
   * - then
     - st_data
     - data of seq 0
   * - then
     - ld0
     - the same load, forwarded


Own-region replay (R4)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Cycle
     - Port
     - Transfer or expected output
   * - 1
     - rg_open
     - seq 0, region 0
   * - 2
     - rg_open
     - seq 1, region 1
   * - 3
     - st_addr
     - seq 0, W, all bytes, region 0
   * - 4
     - st_data
     - data of seq 0
   * - 5
     - st_data
     - data of seq 1
   * - 6
     - st_addr
     - seq 1, W2, all bytes, region 1
   * - 7
     - ld0
     - load W, all bytes, position 2, region 1
   * - 11
     - ld0
     - response replay with cause 6 (page tag differs, own region)
   * - then
     - rg_retire
     - region 0 retires and seq 0 commits, while the load, sent again, keeps cause 6 until region 1
       is rolled back


Records held by a younger region (T2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Cycle
     - Port
     - Transfer or expected output
   * - 1
     - rg_open
     - seq 0, region 0
   * - 2
     - st_addr
     - seq 0, W, all bytes, region 0, data half held back
   * - 3
     - ld0
     - load L0, W, byte 0, position 1, region 0
   * - 4
     - rg_open
     - seq 1, region 1
   * - 5
     - st_data
     - data of seq 0
   * - 7
     - ld0
     - response of L0 is replay, cause 4
   * - 8 on
     - ld0
     - loads of regions 1 to 3 that complete and keep their records, until every record of port 0
       but L0's reserved one is in use
   * - then
     - ld0
     - a further load of region 1 is replayed with cause 7 (no record), and L0 sent again takes its
       reserved record and is forwarded

Load position 192 past the oldest held store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core breaks a bound that the interface specification does not state yet (see Findings and
decisions), so this scenario checks the specification and not the block. No store of region 1 can
be sent, because ``s - st_free_seq < 96`` holds for none of them.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Cycle
     - Port
     - Transfer or expected output
   * - 1
     - rg_open
     - seq 0, region 0
   * - 2 to 97
     - st_addr
     - seq 0 to 95, region 0, seq 95 to W with all bytes and the others to other words
   * - 2 to 97
     - st_data
     - data of seq 0 to 95
   * - 98
     - rg_open
     - seq 96, region 1, which will hold seq 96 to 191
   * - 99
     - ld0
     - load W, all bytes, position 0 with the wrap bit clear (192 past seq 0), region 1
   * - 103
     - ld0
     - response cache, which misses the data of seq 95, and no report follows
