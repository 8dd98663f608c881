======================
Oder-BTQ specification
======================

Oder-BTQ keeps the branch-predictor metadata of one core's fetch blocks from
prediction until the blocks retire, and then trains the predictor's tables with
the outcome. The block also owns those tables, so the front end reads its
predictions here. It has a base table of two-bit counters and ``NUM_TABLES``
tagged tables (5 to 7, planned 6). It is built flat in ASAP7 at 850 MHz
(1176 ps) with 18 SRAM macros for six tables and about 48,000 standard cells.

A fetch block is 32 bytes, or 16 halfword slots, because the core's
instructions come in two widths and a branch can sit at any halfword. The
front end predicts a block, writes its metadata into the queue, and may later
redirect. The ROB retires the block's branches in order and closes the block
with a closing record. The closed block is then decoded into at most one
read-modify-write request for each table, and the requests are applied in
block order. Every port, register and ordering rule seen from outside is given
in Oder-BTQ ports and registers. This document explains how the block works
inside and why it is built this way.

Units
=====

Each unit is one SystemVerilog module in its own file. Macros, clock gates and
synchronizers appear only inside their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Job
   * - ``oder_btq``
     - Top. Instantiates the units, places one transport register stage and
       one credit register between ``btq_train`` and each lane.
   * - ``btq_mdq``
     - Metadata queue of 128 entries in four two-port macros, the 16-entry
       upper-PC table, head, tail and read-ahead pointers, redirect squash
       and read-back.
   * - ``btq_retire``
     - Pairs up to two retire records per cycle with their entries, collects
       each block's outcome and hands the block to training on its closing
       record.
   * - ``btq_train``
     - Decodes one completed block per cycle into at most one request for
       each lane, picks allocation tables with a 16-bit LFSR and issues the
       aging sweeps.
   * - ``btq_lane``
     - One per table (``NUM_TABLES`` tagged lanes and one base lane). Gives
       its two banks to predictions or to its own reads and writes, merges
       updates, writes rows back and clears its banks after reset.
   * - ``btq_pub``
     - The pending-update buffer inside each lane. Four rows in flight,
       compared and merged in one cycle.
   * - ``btq_csr``
     - Control, status and event-count registers in the core domain.
   * - ``btq_apb``
     - APB slave in the ``apb_clk`` domain and its half of the handshake into
       ``btq_csr``.
   * - ``btq_sram_tagged``, ``btq_sram_base``, ``btq_sram_queue``
     - Wrappers of ``fakeram_256x64``, ``fakeram7_128x64`` and
       ``fakeregfile_128x64``.
   * - ``btq_clock_gate``, ``btq_sync``, ``btq_reset_sync``
     - Wrappers of the integrated clock gate, the two-flop synchronizer and
       the reset synchronizer.

The lanes are ``u_lane_base`` and ``gen_tag[t].u_lane`` for t = 1 to
``NUM_TABLES``. Inside a lane the macros are ``u_bank0/u_macro`` and
``u_bank1/u_macro``, and the queue macros are ``u_mdq/u_word[0..3]/u_macro``.
The floorplan and constraints find them by these names.

Memories and entry formats
==========================

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 48

   * - Use
     - Macro
     - Count
     - Organisation
   * - Metadata queue
     - ``fakeregfile_128x64``
     - 4
     - 128 entries of 256 bits, 64 bits in each macro. One write and one read
       port, both on ``clk``. The write mask is tied high.
   * - Tagged tables
     - ``fakeram_256x64``
     - 2 per table
     - Two banks a table. A bank has 256 rows of four 16-bit entries and one
       port.
   * - Base table
     - ``fakeram7_128x64``
     - 2
     - Two banks. A bank has 128 rows of thirty-two 2-bit counters and one
       port.

The table macros have no write mask, so every update is a read-modify-write of
a whole 64-bit row. A read on a single-port bank returns the word one cycle
after the address, and read data in a write cycle is never used.

Queue entry
-----------

One queue entry holds everything that training and a redirect need. Its width
is 83 + 24 x ``NUM_TABLES`` bits, so 203, 227 or 251 bits for 5, 6 or 7
tables. The rest of the 256 bits is written as zero. Macro k holds entry bits
[64k+63:64k].

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Field
     - 5 tables
     - 6 tables
     - 7 tables
   * - PC bits 15 to 5 (``pc_low``)
     - [10:0]
     - [10:0]
     - [10:0]
   * - Upper-PC pointer
     - [14:11]
     - [14:11]
     - [14:11]
   * - Branch-slot mask
     - [30:15]
     - [30:15]
     - [30:15]
   * - History pointer
     - [42:31]
     - [42:31]
     - [42:31]
   * - Four slot groups of 10 bits
     - [82:43]
     - [82:43]
     - [82:43]
   * - Row index (9) and tag (11) of each tagged table
     - [182:83]
     - [202:83]
     - [222:83]
   * - Useful-was-zero bits, four per tagged table
     - [202:183]
     - [226:203]
     - [250:223]
   * - Zero
     - [255:203]
     - [255:227]
     - [255:251]

Group g occupies bits [43+10g+9 : 43+10g] as {provider[2:0], alternate[2:0],
counter[2:0], alternate direction}. Table t (1 to ``NUM_TABLES``) has its row
index at [83+20(t-1)+8 : 83+20(t-1)] and its tag in the next 11 bits. The
useful-was-zero bit of table t and group g is bit 83 + 20T + 4(t-1) + g, with
T = ``NUM_TABLES``. The fields that a redirect returns (``pc_low``, the
pointer and the history pointer) all lie in macro 0.

Upper-PC table
--------------

PC bits 47 to 16 change rarely between neighbouring blocks, so the queue keeps
them once in a 16-entry flop table and each entry holds a 4-bit pointer. A
table entry is held while some live queue entry points to it, and free
otherwise. A write whose upper bits match a held entry points to it. Otherwise
it takes the free entry with the lowest index.

Tagged entries and rows
-----------------------

A tagged entry is 16 bits wide, with tag[10:0] in bits [15:5], a signed 3-bit
counter in bits [4:2] and a 2-bit useful field in bits [1:0]. The counter runs from -4 to
+3 and predicts taken when it is at least 0. Entry k of a row is row bits
[16k+15:16k] and serves slots 4k to 4k+3 of the block, which we call slot
group k. One row therefore covers a whole block. The 9-bit tagged index from
fetch is bank in bit 8 and row in bits 7 to 0.

Base rows and the base index
----------------------------

A base counter is 2 bits, unsigned 0 to 3, and predicts taken at 2 or more. A
base row holds the counters of two neighbouring blocks, one half each. The
counter of half h and slot s is row bits [32h+2s+1 : 32h+2s].

Fetch and training both derive the base index from the block PC in the same
way:

- bank = PC bit 6,
- row = PC bits 13 to 7,
- half row = PC bit 5.

The 8-bit base index on the ports is {bank, row}. For example the block at
PC 0x0040_1234_A6E0 has PC bit 5 = 1, bit 6 = 1 and bits 13 to 7 = 77, so its
base index is 0xCD and its slot s counter sits at row bits [33+2s : 32+2s].
Training recomputes this index from ``pc_low`` because the queue entry carries
no base index.

Pipelines
=========

Cycles are ``clk`` cycles. A transfer in cycle t means that its valid (and
ready, where there is one) are high at the rising edge that ends cycle t.
Every input is registered next to its pin and every output leaves from a
register. The one exception is the ``md_ready`` flop, which takes
``rdr_valid`` straight from its pin.

Prediction
----------

Fetch presents ``pred_valid`` with one index per table in cycle t. Each lane
registers its own index in t. In t+1 the lane's arbitration multiplexer drives
the address of the bank named by the index, and the macro captures it at the
end of the cycle. In t+2 the macro reads, and the lane registers the row of
that bank. In t+3 the row register drives ``pred_row`` (or ``pred_base_row``)
and ``pred_rsp_valid`` is high. The rows hold their last value while
``pred_rsp_valid`` is low.

The fetch pipeline allows four cycles from index to row. We use three and keep
the fourth as margin. It was meant for a transport stage in case the rows had
to travel far, but the lanes stand against the west edge, so no such stage is
needed and the latency is fixed at 3.

A prediction always wins its bank, except while the lane clears its banks
after reset. It reads the bank, never the pending-update buffer, so an update
whose bank write has not been issued is not visible to it. Because each bank
write carries every update merged into that row so far, a prediction always
returns the row after some prefix of its updates in block order, and that
prefix never shrinks.

Fetch predicts only blocks that it will write, so predictions stop soon after
``md_ready`` falls. Training relies on this. A workload in which every
prediction targets the bank that training needs would otherwise starve the
lane. With predictions paused the lane gets the bank back, the queue drains,
and ``md_ready`` rises again.

Metadata write
--------------

Fetch writes one block per cycle over ``md_valid`` and ``md_ready``, and
``md_id`` tells it the entry ID that the write receives. IDs are 8 bits, the
7-bit queue index and a phase bit that flips at each wrap, so that the age of
two IDs compares exactly.

A write accepted in cycle t sits in the input register in t+1, where its
PC bits 47 to 16 are compared with all 16 upper-PC entries and the matching or
lowest free entry is chosen. In t+2 the four macros are written. The live
count includes writes in flight from the cycle they are accepted, so
``md_ready`` accounts for them.

When a write needs a new upper-PC entry and all 16 are held, it waits in the
pipeline, ``md_ready`` falls, and writes accepted behind it wait in order. The
write continues once a release or a squash frees an entry.

``md_ready`` is low while the core domain is in reset or clearing, while 128
entries are live, while a write waits for an upper-PC entry and in the cycle
after any redirect. The redirect case is why the ``md_ready`` flop sees
``rdr_valid`` at the pin. The first write on the new path is then in the
second cycle after the redirect or later.

Redirect and read-back
----------------------

``rdr_valid`` with ``rdr_id`` in cycle t is judged against the queue as it
stood at the start of cycle t. With d = (``rdr_id`` - head) mod 256 and
``count`` the number of live entries, the named entry is live when d <
count, unwritten when count <= d < 128, and released when d >= 128. A
squashed entry counts as unwritten.

For a live entry every younger entry is squashed, the tail moves to
``rdr_id`` + 1, and the named entry itself stays live. Its full PC and
history pointer come back on ``rdr_rsp_pc`` and ``rdr_rsp_hist`` with
``rdr_rsp_valid`` in t+3. The read-back has the same three stages as a
prediction. In t+1 the registered ``rdr_id`` addresses the queue's read port,
with priority over the retire read-ahead. In t+2 the word of macro 0 comes out
and its pointer selects the upper-PC entry. In t+3 the response register
drives the outputs. When a closing record releases the named entry in the
same cycle t, every write still in the pipeline is younger than the entry and
is squashed, so no write can take its upper-PC entry before t+3 and the lookup
in t+2 is still right.

A redirect may name a write accepted one or two cycles earlier whose word is
not yet in the macros, or a write that waits for an upper-PC entry. The
read-back then takes the fields from the write pipeline, because the register
file returns the old word when one address is read and written in one cycle.

For a released entry every live entry is squashed, the tail moves to the head,
and ``rdr_rsp_valid`` comes in t+3 with ``rdr_rsp_live`` low. A redirect to an
unwritten entry is ignored and counted in ``RDR_IGNORED``. A write accepted in
the cycle of a live or released redirect is younger than the redirect, so it
is squashed too. A write in the cycle of an ignored redirect stands.

Retire pairing and closing records
----------------------------------

A retire record carries ``ret_id``, ``ret_slot``, ``ret_branch``,
``ret_taken``, ``ret_mispredict`` and ``ret_end``, and up to two records
arrive per cycle, record 0 older than record 1. A record with ``ret_branch``
reports a retired branch. A record with ``ret_end`` closes its block. It is
the block's last retired instruction, its taken or mispredicted branch, or the
point where an exception cut the block. The ROB sends exactly one closing
record for every written block that a redirect did not squash, in order, and a
block without a branch gets a closing record with ``ret_branch`` low. This is
what keeps the head moving when the queue is full of straight-line code.

``btq_mdq`` reads entries ahead from the head, one per cycle, into a small
buffer for ``btq_retire``. The read-ahead stops for a cycle whenever a
redirect takes the read port. Records are applied in order. A branch record
sets the slot's retired, taken and mispredicted bits in the block's outcome,
and a later record for the same slot overwrites them. The slot mask came from
prediction, so a branch that the predictor did not know can retire outside the
mask. It is recorded and trained like any other.

A record whose entry is live but not yet in the read-ahead buffer is taken and
held, and ``ret_ready`` stays low until the read-ahead reaches the entry. A
block completes only on its closing record. It is then released from the
queue, the head advances, and the block queues for ``btq_train``. Until then a
redirect can still name it. A closing record that names an entry younger than
the head closes every older open entry first, oldest first. Each of those is
trained with the records it has received and counts in ``RET_SKIPPED``. A
record that names an entry that is not live is dropped and counted in
``RET_STRAY``. In a cycle with a redirect and records, the redirect is applied
first, so a record for an entry that it squashes is stray.

The block handed to training carries ``pc_low``, the mask, the four groups,
each table's index, tag and useful-was-zero bits, the 16 retired and taken
bits, and the first mispredicted slot (the lowest slot number with a retired
mispredicted branch).

Training decode
---------------

``btq_train`` takes one completed block per cycle and turns it, by the update
rules below, into at most one request for each lane. A tagged request carries
the row index, one tag, and for each of the four entries an operation (none,
update, allocate or age), a direction and useful-up and useful-down flags. A
base request carries the row, the half and, for each of the 16 slots, a move
flag and a direction.

All requests of one block leave in the same cycle. They pass the transport
register in the top and enter each lane's input queue of six requests.
``btq_train`` keeps a credit count for each lane. A lane returns a one-cycle
credit pulse when a request leaves its input queue, through one register in
the top. A block stalls only when a lane that it needs has no credit. Six
entries cover the round trip of request and credit, so one lane can take a
request in every cycle.

Lane arbitration and the pending-update buffer
----------------------------------------------

In each cycle a lane gives each bank to a prediction read if one targets it.
Otherwise the bank goes to the lane's oldest pending operation on it, which is
either the read of a buffer slot in the reading state or the write of a dirty
slot. During clearing the banks belong to the clearing counter alone.

A buffer slot is free, reading, dirty or clean. A request takes its row from
the head of the input queue and compares it with the four slots.

- On a miss it takes a free slot, or else a clean one, and puts it in the
  reading state. The read is issued when the bank is free. When the data
  lands, the request is merged into it and the slot becomes dirty, or clean if
  nothing changed.
- When the row is dirty or clean, the request is merged there without a read.
  A slot whose row changes becomes dirty.
- When the row is still reading, the request waits at the lane input until
  the data lands. No row is ever read twice into the buffer.
- When no slot is free or clean, the request waits at the lane input.

The compare, the merge and the write of the result into the slot take one
cycle, so the next request to the same row sees the result. This loop cannot
be pipelined, and it is kept inside the lane next to its banks. A row that the
merge leaves unchanged is not written to the bank. A written row stays in the
buffer as a clean copy until its slot is needed, so neighbouring blocks that
share a row often hit without a read.

Update rules
============

The table contents are a function of the sequence of completed blocks alone.
The reference model follows exactly these rules, block by block in completion
order.

Outcome of a block
------------------

For each slot s the block has a retired bit b[s], a taken bit k[s] and a
mispredicted bit m[s]. Slot group g has a retired branch when any of b[4g] to
b[4g+3] is set, and its outcome ``taken_g`` is the OR of k[s] over the retired
branches of the group. The provider p of group g is the group's provider field
(0 for the base table, t for tagged table t). The provider's direction is
counter bit 2 clear for a tagged provider and counter bit 1 set for the base
table.

Provider update
---------------

For every group g with a retired branch:

- If p = 0, the base counter of half PC bit 5 and slot s moves one step toward
  k[s] for every retired slot s of the group, saturating at 0 and 3.
- If p = t > 0, entry g of table t at the block's row for table t gets an
  update with the block's tag for table t and direction ``taken_g``. When the
  provider's direction differs from the alternate direction, the useful field
  steps up if the provider was right (its direction equals ``taken_g``) and
  down if it was wrong.

At the lane an update applies only when the live tag of the entry equals the
request's tag. The counter then moves one step toward the direction,
saturating at -4 and +3, and the useful field steps as flagged, saturating at
0 and 3. On a tag mismatch nothing changes and ``UPD_TAGMISS`` counts one.

Allocation
----------

When the block has a retired mispredicted branch and ``CTRL.ALLOC_EN`` is set,
we take the lowest such slot s, its group g = s / 4 and that group's provider
p. The candidates are the tables t with p < t <= ``NUM_TABLES`` whose
useful-was-zero bit for group g is set, in increasing t. With at least one
candidate the block makes an allocation attempt:

1. The LFSR steps once.
2. With r = LFSR bits 1 and 0 after the step, the choice is the first
   candidate when r is not 0. When r is 0 it is the second candidate if there
   is one, and otherwise the first.
3. Entry g of the chosen table at the block's row gets an allocate operation
   with the block's tag for that table and direction k[s].

At the lane an allocation is written only if the live useful field of the
entry is still 0. The entry then becomes the new tag, a counter of 0 for taken
or -1 for not taken, and a useful field of 0, and ``ALLOCS`` counts one.
Otherwise nothing changes and ``ALLOC_DROP`` counts one. A dropped attempt is
not a lost update. If the chosen table also has an update for another group of
the same block, both go in one request.

The LFSR is 16-bit Fibonacci with the polynomial x^16 + x^14 + x^13 + x^11 + 1.
It shifts left, and the new bit 0 is l[15] ^ l[13] ^ l[12] ^ l[10]. It resets
to 0xACE1 and steps only on an allocation attempt, so a transaction-level
model follows it exactly. From reset the first six values are 0x59C3, 0xB387,
0x670F, 0xCE1E, 0x9C3C and 0x3879, so the fifth attempt is the first that
picks a second candidate.

Aging
-----

A count of the blocks trained since the last sweep (or reset) is compared with
``AGING_PERIOD`` after every trained block. When it has reached the period and
``CTRL.AGE_EN`` is set, a sweep follows that block and the count restarts from
zero. ``AGING_PERIOD`` resets to 65,536 and has a floor of 4,096, so a smaller
value written reads back as 4,096.

A sweep is a barrier in the training stream. Every tagged lane receives one
age request for each of its 512 rows, and no block request goes to any lane
until the sweep has been issued to every tagged lane. An age request
decrements every useful field of the row that is not zero. Because each lane
applies its requests in order, every block before the sweep trains before the
row is aged and every block after it trains afterwards.

The sweep alternates banks (bank 0 row 0, bank 1 row 0, bank 0 row 1, and so
on), so that both banks of a lane work at once. The order of rows inside a
sweep does not change the contents, because no block request falls between
them, but it halves the sweep's time when most rows change (see Throughput).

Enables
-------

With ``CTRL.TRAIN_EN`` clear, completed blocks are released and dropped
without any table update. They count in ``DROPPED_BLOCKS``, not in
``TRAINED``, the LFSR does not step and they do not advance the aging count.
Every block that passes ``btq_train`` with ``TRAIN_EN`` set counts as trained,
also when it produces no request. With ``ALLOC_EN`` clear no allocation is
attempted and the LFSR does not step. With ``AGE_EN`` clear the aging count
still advances, and a sweep follows the first trained block after ``AGE_EN``
is set again if the count has reached the period by then.

Resets, clearing and modes
==========================

Each domain has its own reset pin and synchronizer (``rst_n`` for ``clk``,
``apb_rst_n`` for ``apb_clk``). The synchronizer is two flops, and the logic
behind it uses a synchronous reset, because ASAP7 has no scan flip-flop with an
asynchronous reset. A domain therefore enters and leaves reset two or three
cycles after its pin changes. Each reset pin must stay low for at least 40 ns,
which is four ``apb_clk`` cycles, so that the other domain's synchronized copy
sees it too. In test mode the pin reset bypasses the synchronizer.

No port accepts a transfer while its domain is in reset, and every output of
the domain is 0 then. After the core reset each lane clears both banks,
writing zero to every row. Clearing owns both banks, so it takes exactly 256
cycles (the base lane writes its 128 rows and then waits). Predictions made
during clearing read nothing and get no response. ``md_ready`` stays low until
every lane has finished clearing, and fetch issues no prediction before
``md_ready`` first rises. ``ret_ready`` may rise earlier, and a record then
names an entry that is not live.

A core reset alone empties the queue, clears the tables again, resets the
LFSR, the aging count and every register, and drops every prediction or
redirect response in flight. An APB reset alone touches no core state.

Each domain's reset is also synchronized into the other domain and resets that
side of the APB handshake. An access in flight when either domain resets is
abandoned on both sides and never replayed. While the core domain is in reset
or clearing, the APB side answers every access itself with ``PSLVERR`` and no
effect.

There are two modes. In ``func``, ``scan_en`` is 0 and the clocks run at their
own rates. In ``shift``, ``scan_en`` is 1 and both clocks run at 10 ns. Mode
changes happen only through ``scan_en``, and ``test_mode`` is static during
test.

Clocks, crossings, gating and scan
==================================

``clk`` (1176 ps) and ``apb_clk`` (10 ns) are asynchronous in ``func``. An APB
access crosses into the core domain by a request and acknowledge handshake.
The APB side holds the address, write data and direction stable and toggles a
request flag, which the core side synchronizes with ``btq_sync``. The core side
performs the access, holds read data and the error flag stable and toggles an
acknowledge flag, which the APB side synchronizes. Every signal that crosses is
either synchronized by two flops or held stable and qualified by a
synchronized flag. Each crossing is bounded by a ``set_max_delay`` of one
``clk`` period with the hold check cut, so that held data always settles
before its flag is seen.

Pipeline registers are gated by ``btq_clock_gate`` from the valid of the stage
before. The gates' test enable is ``scan_en``, so every register shifts in
``shift``.

There are 16 scan chains, stitched by location after the first global
placement and balanced within 10% of each other. With about 9,000 flops each
chain is near 560 flops long. ``scan_in`` and ``scan_out`` are timed on
``clk``. A chain that passes through ``apb_clk`` flops does so behind a lockup
latch at each change of clock. No chain ends on a synchronizer's first stage.
``scan_out`` is tied low in the RTL until the chains are stitched.

Timing budget
=============

The design is flat, so flat timing across levels does not arise. Setup is
checked at SS, 0.63 V and 100 C, and hold at SS and FF, with 5% OCV on cells
and nets and 10% on the SRAMs, whose views are typical-only. The main margins
follow.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Item
     - Derivation
     - Figure
   * - Core clock period
     - 850 MHz
     - 1176 ps
   * - Left for a register-to-register path
     - 1176 - 35 (uncertainty) - 22 (5% of about 220 ps of unshared clock
       path on each side)
     - about 1100 ps
   * - Same at nominal delay
     - after the 5% late derate on data
     - about 1050 ps
   * - Fetch input budget
     - 1176 - 530 - 35
     - 611 ps
   * - Fetch output budget
     - 1176 - 470 - 35
     - 671 ps
   * - Retire input and ``ret_ready`` budget
     - 1176 - 650 - 35
     - 491 ps
   * - APB input and output budget
     - 10,000 - 4,000 - 35
     - 5965 ps
   * - SRAM clock to read data
     - 218 ps typical + 10%
     - 240 ps
   * - SRAM input setup and hold
     - 50 ps typical + 10%
     - 55 ps
   * - Hold uncertainty
     - A0 (B0)
     - 5 ps (10 ps)
   * - Clock-domain crossings
     - one ``clk`` period
     - 1176 ps

Port budgets are counted from the mean clock arrival at the registers, so a
port register far from the mean loses part of its budget. That is one reason
every port is registered next to its pin. The fetch inputs go to registers in
the lane channels and the queue channel, at most about 90 um from their pins,
which a few buffers cover in the 611 ps. The ``rdr_valid`` path into the
``md_ready`` flop is one gate.

The SRAM read leaves about 800 ps for the wire and the bank multiplexer in
front of the row register, so the read paths are easy. The long wires are the
request fanout from ``btq_train`` to fourteen banks and the rows from the lanes
to the west edge, and each has its own register stage (the transport register
and the lane's row register). The compare, merge and buffer write loop of the
lane is the path that cannot be pipelined, and it stays inside the lane.

The SRAM inputs need 55 ps of hold at every corner, which is long next to a
flop's clock-to-output at FF. Their address, data and enables pass through the
lane's arbitration multiplexer, which adds delay for free, and the SRAM clock
pins hang on the same tree as the registers instead of a separate macro tree,
so no skew is spent against the SRAMs. Together these keep the hold buffers
under 10% of the cell area.

Data transition is limited to 160 ps (120 ps for B0) and clock transition to
80 ps, which the SDC also sets on the clock paths. The sign-off also holds the
clock pin slew to 60 ps at the typical corner. SLVT cells may be at most 28%
of the cells.

Floorplan
=========

Outline
-------

The macros have these sizes in the kit's LEF views:

.. list-table::
   :header-rows: 1
   :widths: 30 26 12 16 16

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
     - Total (um2)
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 12
     - 702.2
     - 8,426.9
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 2
     - 361.2
     - 722.3
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
     - 280.9
     - 1,123.6
   * - All macros
     -
     - 18
     -
     - 10,272.8

With about 5,300 um2 of scan-inserted standard cells, the core holds
15,573 um2 at 53% utilization, so it needs 29,380 um2. Twice as tall as wide,
that is 121.2 by 242.4 um, and the die is that outline with the flow's edge
margin. The first synthesis fixes the cell area and with it the outline.
Every macro has its pins on its west edge on M4, and obstructions on M1 to M4
only, so M5 to M7 pass over the macros.

Table field
-----------

Each table forms a tile of its two banks with a lane channel between them.
Bank 0 is mirrored (MY) so that its pins face east into the channel, and bank 1
is unmirrored (R0) with its pins facing west. The channel holds the lane and
the hold buffers of the 148 SRAM inputs of its two banks, about 516 um2 of
cells for a tagged tile. At a local density near 55% that needs a channel of
22 um on the 42 um tile height, which makes a tile 55.4 um wide and two
columns of tiles 110.9 um wide.

The core is 121.2 um wide, and the 10.3 um left over would form a strip of
rows beside the macros too narrow for tap cells, which need rows of at least
14 um. We give it to the channels instead, so each channel is
(121.2 - 4 x 16.72) / 2 = 27.2 um wide and a tagged channel sits at about 45%.
The spare room serves the B0 ECO, which needs space beside the lanes. The rule
for the scripts is that a channel takes half of what the macros leave of the
core width and is never narrower than 22 um.

Two columns of tiles stand against the west edge from the south, back to back,
and the macros in a column abut, so no row is shorter than 14 um.

- The west column holds T1, T2 and T3 from the south and the base tile on top,
  147.6 um in all. The base channel needs about 807 um2 for its 444 um2 of
  cells but has only 27.2 x 21.6 = 588 um2, so it opens upward into the band
  above the field by about 8 um. The base tile is on top of its column for this
  reason.
- The east column holds T4, T5 and T6 from the south, 126 um. The 21.6 um
  above T6 joins the north region. With seven tables T7 stands there and the
  field becomes 168 um tall. With five tables the east column holds T4 and T5.

The field is thus 121.2 by 147.6 um. If the core from the first synthesis is
too narrow for two columns with 22 um channels, the channels open upward into
the north region instead of narrowing.

North region
------------

Above the field, a band about 27.6 um tall runs across the core. It holds the
transport registers of the requests, the overflow of the base lane and the
east-west run of the clock trunk. The queue tile stands in the north-west
corner, flush with the west and north edges. It is two columns of two
``fakeregfile_128x64`` macros, mirrored on the west and unmirrored on the
east, facing a 16 um channel that holds the queue logic, so the tile is
32.7 by 67.2 um. ``btq_retire``, ``btq_train``, ``btq_csr`` and ``btq_apb``
occupy the north-east, near the retire pins, the APB pins and the clock pin.

Pins
----

- The west edge carries the ``pred_`` pins beside the tiles of their tables,
  and a table in the east column has its pins beside the west tile at the
  same height. The ``md_`` and ``rdr_`` pins sit beside the queue tile and in
  the band below it.
- The east edge carries the ``ret_`` pins at its north end, and ``clk`` sits
  at the north-east corner, where the core's clock spine ends beside the ROB.
- The north edge carries the ``apb_`` pins, ``scan_in``, ``scan_out``,
  ``scan_en``, ``test_mode`` and both resets.

Pins on the west and east edges use M4 and M6, and pins on the north edge M5
and M7. Beside a macro flush with the west edge M4 is blocked, so the pins
there use M6. This covers the whole west column and the queue tile. The west
edge carries about 843 pins for six tables, and the 147.6 um of the field
alone has 2,300 M6 tracks for its 512 ``pred_`` pins. Signals route on M1 to
M7 only.

Clock tree
----------

The clock root buffer sits at the ``clk`` pin in the north-east corner. The
tree splits there into a short north branch for the north logic and the queue
tile, and a trunk for the table field. The trunk runs down to the band above
the field, west along it on M6, and down each of the two column channels on M7,
with twice the normal width and spacing and with buffers placed beforehand in
the channels, never over macros. The tree builder then balances the registers
and the SRAM clock pins together, and the north branch is delayed to match.

The farthest sinks, at the foot of the west channel, are about 340 um of wire
from the pin (about 80 um down to the band, 90 um west and 160 um down the
channel). At about 0.65 ps per um for the buffered double-width route at the
slow corner, the budget is 220 ps of trunk and 100 ps of local tree, 320 ps
against the 350 ps limit, with skew under 80 ps. Insertion and skew are
measured over every sink, SRAM clock pins included.

Power grid
----------

The grid has M1 and M2 rails on the rows, M5 straps 0.12 um wide and M6 straps
0.288 um wide every 5.4 um for each net, and the main grid on M8 (horizontal)
and M9 (vertical), which carry no signals. The M5 straps cross the macros'
M4 supply stripes and connect to them. The M8 and M9 straps are 1.0 um wide.
Over the field they come every 5 um for each net, and over the north region
every 10 um. On M9 every other strap stops at the top of the field. The M9
straps are the block's supply pins, and all crossing straps are connected.

The static IR analysis runs at the typical corner (0.70 V), so the 3% limit is
21 mV on each rail. It uses 2.0 mW for each ``fakeram_256x64`` and 1.2 mW for
each ``fakeram7_128x64`` and ``fakeregfile_128x64``, 31.2 mW for the 18
macros. The table field's macros draw 26.4 mW, and with about 10 mW for the
seven lanes the field reaches about 2.0 W/mm2 on its 17,900 um2. The north
region, with the queue macros and the north logic, is near 1.3 W/mm2.

The analysis feeds every M9 strap at points 48 um apart, at 24, 72, 120, 168
and 216 um from the south edge where the strap reaches. This stands for the
crossings of the core's grid above the block, and the integration notes ask
the core for a feed at least every 48 um along each strap. The pitch matters.
A strap fed only at the north and south edges would drop about 40 mV on M9
alone. In a hierarchy the drops of the levels add, so the 3% counts from these
feed points down, and the core's grid above them has its own share.

The estimate below takes 0.36 ohm/sq for M8 and M9 and 0.46 ohm/sq for M5
from the kit's extraction rules, about 10 ohm for a via cut, and a field load
of 2.2 W/mm2 (3.1 uA/um2) to leave some room. A strap of pitch p and width w
fed at points F apart drops J p (R/w) F^2 / 8 at its middle.

.. list-table::
   :header-rows: 1
   :widths: 50 34 16

   * - Part
     - Basis
     - Drop (mV)
   * - M9 strap between feed points in the field
     - p = 5, w = 1.0, F = 48 um
     - 1.6
   * - M8 spreading the load of each macro
     - macro 42 um tall, several straps
     - 0.5
   * - Vias M5 to M8 above a ``fakeram_256x64``
     - 0.12 mA a crossing, two cuts a level
     - 1.7
   * - M5 strap over a ``fakeram_256x64``
     - 0.95 mA a strap, fed every 5 um
     - 0.3
   * - Macro M4 stripes, rails and the cell via stack
     - lane at 1.1 W/mm2
     - 0.3
   * - Total on one rail
     -
     - about 4.4 (0.6%)

The estimate leaves a wide margin, and the sign-off check uses its own layer
resistances. Static IR is run on the first floorplan with these feed points
and macro powers, and its result sets the final M8 and M9 density over the
field. These figures rest on typical-only SRAM views and an estimated cell
power, and are estimates.

Throughput
==========

A trained block needs one queue read, one pass through ``btq_train`` and at
most one request to each lane. A request costs a bank read when it misses the
buffer and a bank write when the row changed. With fetch predicting every
cycle and the bank bits spread evenly, each bank is free half the time, so a
lane has about one free bank cycle per cycle. A block touches two or three of
the seven lanes, so at 0.8 blocks per cycle a lane sees about 0.3 requests per
cycle and needs at most 0.6 of its free bank cycles. Buffer hits and skipped
writes cut that further. A workload that sends every block to one bank of one
table, with predictions always in that bank, can starve training, and fetch
then stops when the queue is full, which hands the bank back.

Sweeps are what costs the rate. With a training rate r outside sweeps, a sweep
of S cycles every P trained blocks gives

  rate = P / (P/r + S).

The workload run programs the aging floor, P = 4,096, so that its measured
window holds sweeps. ``btq_train`` issues one age request per lane per cycle,
so a sweep takes at least 512 cycles. With the banks alternating, each bank
gets 256 reads and at most 256 writes, which fits into those 512 cycles once
predictions pause. They do pause, because training stops for the sweep, the
queue fills within about a hundred cycles, and ``md_ready`` falls. So S is near
512 cycles, and at r = 0.8 the rate is 4,096 / (5,120 + 512) = 0.73. The goal
of two blocks every three cycles holds as long as S <= P (1.5 - 1/r), which is
1,024 cycles at r = 0.8. Only a sweep in which predictions keep half of every
bank's cycles throughout and every row changes reaches that bound. Had the
sweep taken all of bank 0 before bank 1, that case would have needed 2,048
cycles and given 0.57.

The workload run (``test=workload``) is the real loop. The testbench acts as
the front end, forms indices and tags from a synthetic program and its
history, reads predictions, writes the metadata and retires the branches with
their true outcomes. It prints ``FIGURE trained_blocks N`` and
``FIGURE train_cycles N`` over its measured window, and their ratio is held to
at least 0.66667.

Size
====

.. list-table::
   :header-rows: 1
   :widths: 34 12 24 30

   * - Unit
     - Copies
     - Flip-flops (estimate)
     - Cells after synthesis (estimate)
   * - ``btq_mdq``
     - 1
     - 1,700
     - 5,000
   * - ``btq_retire``
     - 1
     - 400
     - 1,800
   * - ``btq_train``
     - 1
     - 1,000
     - 5,000
   * - ``btq_lane``, tagged
     - 6
     - 750 each
     - 3,300 each
   * - ``btq_lane``, base
     - 1
     - 650
     - 2,800
   * - ``btq_csr`` and ``btq_apb``
     - 1
     - 500
     - 2,600
   * - Total
     -
     - about 8,800
     - about 37,000

Scan, the clock tree and repair add about 10,000 cells to the placed block,
which gives the 48,000 of the requirements. ``NUM_TABLES`` moves a lane and two
macros (about 3,300 cells) at a time. The first synthesis fixes the synthesized
cell count and, with it, ``NUM_TABLES``, which is set to come nearest the
estimate, and the number of SRAMs follows. The measured counts of each unit
will stand beside the estimates in the table above. If the count is still far
off with ``NUM_TABLES`` set, the estimate is corrected rather than the design
padded or cut.

Model checking
==============

The queue's entry life and the lane's read-modify-write pipeline are the
ordering rules that this block exists to keep. Both are model-checked in
Murphi, at the smallest size at which requests collide. ``make model`` runs
them outside continuous integration.

The entry model follows one message at a time (write, redirect, read-ahead,
retire record, train and free) for a queue of four entries whose 3-bit IDs
wrap with a phase bit, two upper-PC entries and two branch slots. A message
that an entry's state does not expect is an error. It checks that every
written block that is not squashed is trained exactly once and in order, that
no squashed block is trained, that redirects to live, released and unwritten
entries are classified as the rules above say, and that nothing deadlocks. Its
cases include blocks with no branch, branches outside the mask, closing
records that skip open entries, records for entries not yet read ahead,
redirects that name released entries, and writes that wait for an upper-PC
entry. It leaves out the table contents, the counters and tags, and the timing
of the read port.

The lane model follows one lane cycle by cycle, with two banks, a two-entry
buffer, two rows and prediction reads that may take either bank in any cycle
until they pause. It has only the stalls and bypasses described above. It
checks that every update is applied exactly once and in order, also when a
request meets a row whose read is held off by predictions, that no row is read
twice into the buffer, and that the lane drains once predictions pause. It
leaves out the counter arithmetic (updates are numbered, not computed), the
other two buffer slots, the depth of the input queue and its credits, and
clearing.
