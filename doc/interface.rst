Midships-STB interface specification
====================================

Midships-STB holds the stores of one VLIW core in sequence-number order, forwards their data to two
load ports, records every load so that a late store address can find a load that ran too early, and
commits stores in order as merged 64-byte line writes. This note states what is seen at every port
and register. The reference model in model/ and the testbench in tb/ are written from it.

Terms
-----

- A *cycle* is one period of core_clk. A transfer on a valid/ready port happens in a cycle in which
  both are high at the rising edge that ends it. We number that cycle 0 of the transfer.
- SLOTS is 96. A *sequence number* (seq) has 8 bits: a slot index in bits [6:0], which counts from
  0 to 95, and a wrap bit in bit 7, which flips each time the index wraps from 95 to 0. Index values
  96 to 127 never occur. The linear value of a sequence number is ``96 * wrap + index``, and for two
  sequence numbers ``a - b`` means the difference of their linear values modulo 192.
- A *word* is an aligned 8-byte word given by address bits [47:3]. Its *page offset* is bits [11:3]
  and its *page tag* bits [47:12]. A byte mask selects bytes of the word (bit ``i`` is byte ``i``).
- LINE_HOLD is 4 cycles.

Ports
-----

All ports except ``s_axi_*`` are in the core_clk domain. Every valid/ready port follows the usual
rule: once valid is high it stays high with a stable payload until the transfer, and ready may be
low in any cycle unless a rule below says otherwise.

.. list-table:: Clocks, resets and scan
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk
     - in
     - 1
     - 800 MHz datapath clock
   * - cfg_clk
     - in
     - 1
     - 400 MHz register clock, rising edges on core_clk rising edges
   * - core_rst_n
     - in
     - 1
     - asynchronous core reset, active low
   * - cfg_rst_n
     - in
     - 1
     - asynchronous configuration reset, active low
   * - scan_en
     - in
     - 1
     - scan shift enable, low in functional mode
   * - scan_in
     - in
     - 8
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - scan chain outputs (low until scan is inserted)

.. list-table:: Load port p (p = 0, 1), prefix ``ldp_``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ldp_valid / ldp_ready
     - in / out
     - 1
     - load request handshake
   * - ldp_addr
     - in
     - [47:3]
     - word address
   * - ldp_mask
     - in
     - 8
     - bytes read, never zero
   * - ldp_pos
     - in
     - 8
     - load position: the sequence number of the first store younger than the load
   * - ldp_region
     - in
     - 2
     - region of the load
   * - ldp_bundle
     - in
     - 28
     - bundle address of the load, kept as its recovery data
   * - ldp_resp_valid
     - out
     - 1
     - response in this cycle (no ready)
   * - ldp_resp_outcome
     - out
     - 2
     - 0 cache, 1 forwarded, 2 replay
   * - ldp_resp_cause
     - out
     - 3
     - replay cause, zero unless replay (see Replay causes)
   * - ldp_resp_data
     - out
     - 64
     - forwarded data, bytes outside ``ldp_mask`` zero; zero unless forwarded

.. list-table:: Store halves, prefixes ``st_addr_``, ``st_data_``, ``st_free_``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - st_addr_valid / st_addr_ready
     - in / out
     - 1
     - store address half
   * - st_addr_seq
     - in
     - 8
     - the store's sequence number
   * - st_addr_addr
     - in
     - [47:3]
     - word address
   * - st_addr_mask
     - in
     - 8
     - bytes written, never zero
   * - st_addr_region
     - in
     - 2
     - region of the store
   * - st_addr_bundle
     - in
     - 28
     - bundle address of the store
   * - st_data_valid / st_data_ready
     - in / out
     - 1
     - store data half
   * - st_data_seq
     - in
     - 8
     - the store's sequence number
   * - st_data_data
     - in
     - 64
     - store data; bytes outside the address half's mask are ignored
   * - st_free_seq
     - out
     - 8
     - oldest sequence number still held, for the core's allocator

.. list-table:: Region control, prefix ``rg_``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - rg_open_valid / rg_open_ready
     - in / out
     - 1
     - open the next region of the ring
   * - rg_open_seq
     - in
     - 8
     - sequence number of the region's first store
   * - rg_retire_valid / rg_retire_ready
     - in / out
     - 1
     - retire the oldest open region
   * - rg_retire_end
     - in
     - 8
     - sequence number one past the region's last store
   * - rg_rollback_valid / rg_rollback_ready
     - in / out
     - 1
     - roll back a region and every younger one
   * - rg_rollback_region
     - in
     - 2
     - the region rolled back

.. list-table:: Inversion report, prefix ``inv_`` (valid only)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - inv_valid
     - out
     - 1
     - report in this cycle
   * - inv_store_bundle
     - out
     - 28
     - bundle address of the store
   * - inv_load_bundle
     - out
     - 28
     - recovery data of the load (its bundle address)
   * - inv_region
     - out
     - 2
     - region of the load
   * - inv_port
     - out
     - 1
     - load port of the load

.. list-table:: Line write, prefix ``lw_``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - lw_valid / lw_ready
     - out / in
     - 1
     - line write handshake
   * - lw_addr
     - out
     - [47:6]
     - line address
   * - lw_data
     - out
     - 512
     - line data, byte ``i`` in bits ``[8i+7:8i]``
   * - lw_be
     - out
     - 64
     - byte enables

The AXI4-Lite slave (``s_axi_*``) has the five channels with 8-bit addresses and 32-bit data:
``awvalid awready awaddr``, ``wvalid wready wdata wstrb``, ``bvalid bready bresp``,
``arvalid arready araddr``, ``rvalid rready rdata rresp``. It has no protection signals.

Regions
-------

The core divides its program into regions and keeps at most four open. Regions occupy a ring of four
ids. The k-th region opened since the end of core reset gets id ``k mod 4``, counting from 0, and a
rollback rewinds the count to the id rolled back (the next open reuses it).

- **Open.** ``rg_open_ready`` is high outside reset while fewer than four regions are open at the
  start of the cycle, so with four open an open is accepted no earlier than the cycle after a retire
  or rollback. The
  region's range starts at ``rg_open_seq``, which must equal the end of the previous region (0 for
  the first region after reset, or the first number of the region rolled back).
- **Retire.** Retire always names the oldest open region and gives its end. It is accepted in cycle
  k only when every sequence number in ``[first, end)`` has had both halves accepted, no store
  address of the region was accepted in cycles k-4 to k-1, no load of the region was accepted on
  either port in cycles k-3 to k-1, and no inversion report has named the region since it opened. A
  region named by a report must be rolled back; it never retires. ``rg_retire_ready`` is
  registered: it can rise no earlier than the cycle after valid rises, and it is low in the cycle
  after a retire or a rollback is accepted. After retire the region's stores are committable and its
  load records are freed. The core must not send a load or a store half of a region after it has
  offered the region's retire.
- **Rollback.** ``rg_rollback_ready`` is high in every cycle outside reset. A rollback of region r
  accepted in cycle k removes, at the end of cycle k, every store from r's first sequence number to
  the newest, the records of r and every younger region, every load response and every inversion
  report of those regions that would appear in cycle k+1 or later, and closes those regions. A half
  for a removed sequence number accepted in cycle k is removed too. A rollback naming a region that
  is not open has no effect. The core must not send a half of a removed store after cycle k. After
  cycle k the core may withdraw (drop valid without a transfer) a load or a retire of a removed
  region that is still offered, and an open that was not accepted, because its first number may no
  longer fit. These are the only exceptions to the valid/ready rule.
- **Retire, rollback and open in one cycle.** Where the readies are high, all three are accepted.
  Retire acts first, then the
  rollback, which must name a region that stays open after the retire, then the open, which takes
  the next id after the rollback (the id rolled back) and must start at that region's first
  sequence number.

Stores
------

Each store's address half and data half arrive once each, in either order and in any cycles.
``st_addr_ready`` and ``st_data_ready`` are high in every cycle outside reset. A half may be sent
for sequence numbers ``s`` with ``s - st_free_seq < 96`` only, and only for a region that is open.

A store is *held* from the acceptance of its first half until it is freed by commit (or removed by
rollback). A held store with its address half accepted in cycle a or earlier is *visible* to a load
accepted in cycle a or later. Its data is *present* for a load accepted in cycle d or later, where
d is the cycle in which the data half was accepted.

``st_free_seq`` in cycle k is the oldest held sequence number of cycle k-3 (one past the newest
freed store). It starts at 0 after reset and only moves forward.

Loads and forwarding
--------------------

A load accepted in cycle u gets exactly one response, in cycle u+4, unless a rollback of its region
is accepted in cycles u to u+3. Responses of one port come in the order of their requests.

The *match* of a load is the youngest store that is visible to it, whose sequence number s is older
than the load (``pos - s`` in ``1..96``), whose word offset (address bits [11:3]) equals the load's
and whose byte mask overlaps the load's. The page tag is not part of the match.

.. list-table:: Outcome, in priority order
   :header-rows: 1

   * - Condition
     - Outcome
     - Cause
   * - no record is free for the load (see Load records)
     - replay (2)
     - no record (7)
   * - the load position lies more than 96 past the oldest held store (see below)
     - replay (2)
     - position too far (3)
   * - no match
     - cache (0)
     - 0
   * - the match's mask does not cover every byte of the load's mask
     - replay (2)
     - partial cover (1)
   * - the match's data is not present
     - replay (2)
     - data not present (0)
   * - the match's page tag differs from the load's
     - replay (2)
     - page tag differs (2)
   * - otherwise
     - forwarded (1)
     - 0

Let F be the sequence number one past the newest store freed by the end of cycle u (the value that
``st_free_seq`` shows in cycle u+4). A load whose position gives ``pos - F > 96`` could have older
stores that are not yet sent and would take the slots of held ones, so no version it finds can be
trusted. Such a load is replayed for position too far. A core that keeps ``pos - st_free_seq`` within
96 in the cycle of the request never sees this cause, because ``st_free_seq`` never runs ahead of F.

Positions are compared modulo 192, so a load exactly 192 past F looks as if no store were older
than it, reads the cache and misses every older held store, with no report to follow. The core must
keep ``pos - st_free_seq`` below 192. The protocol models break this rule in their run
``messages-position-wraps`` and fail.

Replay causes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ldp_resp_cause
     - Meaning
     - Clears
   * - 0, 1, 2
     - data not present, partial cover, page tag differs, against a store of an older region
     - when the data half arrives (0), or when the store commits (1, 2)
   * - 4, 5, 6
     - the same against a store of the load's own region
     - 4 when the data half arrives; 5 and 6 never, so the core must roll the region back
   * - 3
     - position too far
     - when enough older stores commit
   * - 7
     - no record
     - when the port frees records (see Load records)

Bit 2 is set when the match belongs to the load's own region. A store of a retired region never
belongs to the load's own region, even where a younger region holds its id again. Partial cover or a
differing page tag against the load's own region cannot clear, because that store commits only after
the region retires.

Forwarded data
~~~~~~~~~~~~~~

``ldp_resp_data`` holds the match's data in the bytes of ``ldp_mask`` and zero elsewhere.

Load records
~~~~~~~~~~~~

Each port keeps 64 load records, shared by the open regions. A load accepted in cycle u takes a
record of its port: one that a replay of its own region left reserved, else a free one. A record
counts for a load accepted in cycle u when it is free or reserved for the load's region at the start
of cycle u and the load accepted in cycle u-1 on that port did not take it. A load removed by a
rollback accepted in its own cycle takes no record. A load that finds none
takes no record and is replayed with cause no record (7).

A replay keeps the load's record, reserved for the load's region, from the end of cycle u+3. Only a
load of that region can take it again, so a replayed load of a region always finds a record when it
is sent again. Records, reserved or not, are freed when their region retires or is rolled back. A
region has at most 64 loads on a port, so the oldest open region alone always finds records. Records
held by younger regions are freed only by their rollback, since they retire after the oldest, so a
core that gets no record for a load of the oldest open region must roll back younger regions that
hold records on that port.

``ldp_ready`` is low in reset and while the port's recovery write buffer holds data (see Records and
recovery data). Otherwise it is high.

Records and inversions
----------------------

A store's address half accepted in cycle t is checked against the records of both ports. A record
belongs to a load accepted in cycle t-1 or earlier on that port whose record was not reserved by a
replay or freed by the end of cycle t+1, and whose region is open. A load that took no record has
none. The record *hits* when all of these hold:

- the word offsets (address bits [11:3]) are equal and the byte masks overlap;
- page tag bits [19:12] are equal (the record keeps only these bits);
- the store is older than the load: ``pos - s`` is in ``1..96``;
- the load read the cache or an older version: its outcome was cache, or its match v gives
  ``pos - s < pos - v``, or the load was accepted in cycle t-1 (its match is then not yet known to
  the check and counts as older).

If any record hits, one inversion report is valid in cycle t+4. It names the hit whose load region is
oldest in ring order, on port 0 when both ports hold a hit of that region. Between hits of one port
and region, which one is reported is free. No report appears for a store or a load of a region whose
rollback was accepted in cycles t to t+3. A hit on a load that was later replayed can still be
reported, because its record is checked until the end of cycle u+3.

Retire waits for the stores of the region to finish their check, and a region named by a report
never retires, so the core always has the report in time to roll the region back.

Records and recovery data
~~~~~~~~~~~~~~~~~~~~~~~~~

The load's bundle address goes to a single-port recovery memory of the port in cycle u+1. Only a
store check with a hit reads, in cycle t+2, and it reads only the memory of the port whose hit it
picks. A rollback accepted in cycle t+2 does not cancel that read. When a read and a write meet in
one cycle the read wins and the write waits in a two-entry buffer that later reads bypass. While
the buffer holds data, the port's ready is low, so no further write can arrive before it drains.
We use two entries because ready is registered: the load accepted in the cycle in which the buffer
fills still writes one cycle later.

Commit and line writes
----------------------

Retired stores commit one per cycle in sequence order. Consecutive stores to one 64-byte line (equal
address bits [47:6]) merge into one open line: each store's masked bytes land at byte
``8 * addr[5:3] + i`` of the line, and a younger store's byte replaces an older one. The open line
goes out on ``lw_*`` when its fifth store joins, or when the next store in order cannot join it in
the following cycle because it is not committable yet or belongs to another line. A line therefore
never waits for a later store. When CTRL.MERGE is 0 every store goes out as a line of its own.

- Line writes come out in sequence order and each carries a run of consecutive stores.
- Let c be the first cycle in which a store is committable (the cycle after its retire) and every
  older store has gone out or is in the open line. The store is in a line write that is valid in
  cycle c + 8 or earlier, as long as ``lw_ready`` is high.
- A line write accepted in cycle a frees its stores at the end of cycle a + LINE_HOLD. They stay
  visible to loads accepted up to cycle a + LINE_HOLD - 1.

The cache must return a line write's data to every load that the core accepts in cycle
a + LINE_HOLD or later. With that rule a load never misses a committed store: it sees the store
either in the buffer or in the cache.

Sequence numbers in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core may reuse a sequence number only once ``st_free_seq`` has passed it. The three-cycle lag
covers a load that selected the freed slot and reads its memories up to two cycles later.

Registers
---------

The slave answers one read and one write at a time. AW and W may arrive in either order or together.
The write takes effect and ``bvalid`` rises in the cycle after both have been accepted; ``rvalid``
rises in the cycle after AR is accepted. Every ready is low while cfg_rst_n or its synchronizer
holds the configuration logic in reset.

.. list-table:: Register map (byte addresses, 32-bit registers)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x53544201
     - block identifier
   * - 0x04
     - CTRL
     - RW
     - 0x00000003
     - bit 0 COUNT (event counters count), bit 1 MERGE (line merging), bit 8 CLEAR (write 1 to
       clear every counter; reads 0). Other bits read as zero and ignore writes.
   * - 0x08
     - STATUS
     - RO
     - 0x00000000
     - bits [7:0] oldest held sequence number, bits [10:8] open regions, bit 16 line write waiting
       (``lw_valid`` high with ``lw_ready`` low)
   * - 0x10
     - LOADS
     - RO
     - 0
     - loads accepted on both ports
   * - 0x14
     - FORWARDS
     - RO
     - 0
     - responses with outcome forwarded
   * - 0x18
     - REPLAYS
     - RO
     - 0
     - responses with outcome replay
   * - 0x1C
     - CACHE
     - RO
     - 0
     - responses with outcome cache
   * - 0x20
     - STORES
     - RO
     - 0
     - store address halves accepted
   * - 0x24
     - INVERSIONS
     - RO
     - 0
     - inversion reports
   * - 0x28
     - LINES
     - RO
     - 0
     - line writes accepted
   * - 0x2C
     - ROLLBACKS
     - RO
     - 0
     - rollbacks accepted

Counters are 32 bits and wrap. An event counts when CTRL.COUNT is 1 in the cycle of the event.
Every accepted request counts, including a load or a store address half that a rollback removes in
its own cycle and a rollback that names a region that is not open.

A read of a register in the map returns OKAY, and a read of any other address returns SLVERR and
zero. Let kk be the last core cycle before the cfg_clk edge that accepts AR. The read returns the
STATUS fields of cycle kk-1, and counters that include the events up to cycle kk-2. ID and
CTRL read as they stand in the cfg_clk cycle of the read.

A write to CTRL returns OKAY and honours ``wstrb``, and a write to any other address is ignored
and returns SLVERR. Let E be the cfg_clk edge at which both AW and W of a write to CTRL have been
accepted. A CLEAR removes the events of core cycles up to the first one after E, and events from
the second core cycle after E count.

Resets
------

Both resets assert asynchronously at the pins and pass a two-stage synchronizer in their own domain.
The logic behind a reset enters it on the second rising edge of its clock after the pin falls and
leaves it on the second rising edge after the pin rises. In every cycle in between, no port behind
that logic transfers, whatever the other side offers: its readies and its output valids are low.
Its ports may transfer from the cycle after it leaves reset. A pulse must hold the pin low across
at least one rising edge of its clock, and a shorter pulse may reset nothing.

A request that a port takes in the cycle in which the pin falls, or in the next, is lost with the
rest of the state. The exception is a CTRL write with CLEAR that completes in either of those
cfg_clk cycles, which still clears the counters.

- **Core reset alone** clears slots, records, regions, pipelines and counters. In the first cycle
  in reset ``st_free_seq`` still follows the rule in Stores, and from the second it is 0. The reset
  holds ``ldp_ready``, ``st_addr_ready``, ``st_data_ready`` and the ``rg_*`` readies low and the
  response, inversion and line-write valids low. A line write that was valid is dropped. The
  AXI slave stays up and reads STATUS and the counters as their reset values.
- **Configuration reset alone** holds the AXI readies low, and ``bvalid`` and ``rvalid`` drop.
  CTRL takes its reset value, as the core sees it, at the end of the first cfg_clk cycle in reset,
  that is from the third cfg_clk edge after the pin falls. Until then the core works under the old
  CTRL, and after it core traffic continues under the reset configuration.

The testbench checks both rules in every cycle of every reset, from the pins alone. The runs below
give each reset the cases that matter.

.. list-table:: Reset cases in the testbench
   :header-rows: 1

   * - Case
     - Run
   * - core reset alone in mid-traffic, with register traffic going on and a line write waiting
     - ``test=core_reset``
   * - core reset with a report and a load response due two cycles before it takes effect, one
       cycle before, in its first cycle and in its second, and a line write waiting
     - ``test=core_reset``
   * - every core valid and ``lw_ready`` high in every cycle of core reset
     - ``test=core_reset``, and the core reset before each case of ``test=review``
   * - STATUS, LOADS and CTRL read during core reset
     - ``test=core_reset``
   * - open, both store halves and a load on each port in the first cycle after core reset
     - ``test=core_reset``, and an open in that cycle in each case of ``test=review``
   * - configuration reset alone under core traffic, with a read response, a write response or a
       lone write address pending
     - ``test=cfg_reset``
   * - every AXI valid, ``bready`` and ``rready`` high in every cycle of configuration reset
     - ``test=cfg_reset``
   * - a read, and in another reset a write, in the first cycle after configuration reset
     - ``test=cfg_reset``

A report due in the first cycle of core reset is not shown, because the report valid is gated by the
reset like the others (Design review, fault T4).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - load and store address half on one word in one cycle
     - the load sees the store; the store's check does not see the load
   * - load in cycle u, store address half in cycle u+1
     - the load misses the store and the store's check sees the load's record (counted as having
       read an older version)
   * - load in cycle u, store address half in cycle u+2 or later
     - the store's check sees the load's record with its match, so a store older than the version
       the load read does not hit
   * - load and store data half for its match in one cycle
     - the data is present for the load
   * - both load ports on one slot in one cycle
     - both read it; each port has its own copy of the data and tags
   * - both load ports and one store on one record port
     - records are per port; no conflict
   * - a replay keeping its record in cycle k and a load of its region accepted in cycle k
     - the load does not see that record; it can take it from cycle k+1
   * - store check read and load record write on one recovery memory
     - the read wins; the write waits in the port's buffer and the port's ready drops
   * - retire and rollback in one cycle
     - retire first; the rollback must name a region that stays open
   * - open and rollback in one cycle
     - rollback first; the open reuses the id rolled back
   * - retire and a store address of the region in flight
     - retire waits until the store's check is done
   * - rollback and a half for a removed store in one cycle
     - the half is removed
   * - line write accepted in cycle a and loads to that line
     - loads accepted up to a + LINE_HOLD - 1 see the stores in the buffer; later ones get the cache
   * - two stores to one byte in one line
     - the younger store's byte is written
   * - AXI write and read of one register in one cycle
     - order free; the read returns the old or the new value

The directed testbench (tests/record_known_tb.sv) sends the address half of a store on a load's
word in each cycle from u to u+5 after the load, on both ports, once older and once younger than
the version the load read, and checks the response and the reports against these rules.
