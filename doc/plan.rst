======================
Oder-BTQ specification
======================

Oder-BTQ keeps the branch-predictor metadata of one core's fetch blocks from
prediction until the blocks retire, and then trains the predictor's tables with
the outcome. The block also owns those tables, so the front end reads its
predictions here. It has a base table of two-bit counters and ``NUM_TABLES``
tagged tables. The parameter may be 5 to 7, and the block is built with 7. It
is implemented flat in ASAP7 at 850 MHz (1176 ps) with 20 SRAM macros, and its
RTL synthesizes to 46,833 cells (run 001).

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
       upper-PC table, the tail, write and read-ahead pointers, redirect
       squash and read-back.
   * - ``btq_retire``
     - Pairs up to two retire records per cycle with their entries in a
       four-entry read-ahead buffer, keeps the head pointers, and hands each
       block to training once its closing record has arrived.
   * - ``btq_train``
     - Decodes one completed block per cycle into at most one request for
       each lane, picks allocation tables with a 16-bit LFSR and issues the
       aging sweeps.
   * - ``btq_lane``
     - One per table (``NUM_TABLES`` tagged lanes and one base lane). Gives
       its two banks to clearing, predictions or its own reads and writes,
       and clears its banks after reset.
   * - ``btq_pub``
     - The pending-update buffer inside each lane. Four rows in flight,
       compared and merged in one cycle.
   * - ``btq_csr``
     - Control, status and event-count registers in the core domain.
   * - ``btq_apb``
     - APB slave in the ``apb_clk`` domain and both halves of the handshake
       into ``btq_csr``.
   * - ``btq_sram_tagged``, ``btq_sram_base``, ``btq_sram_queue``
     - Wrappers of ``fakeram_256x64``, ``fakeram7_128x64`` and
       ``fakeregfile_128x64``.
   * - ``btq_clock_gate``, ``btq_sync``, ``btq_reset_sync``
     - Wrappers of the integrated clock gate, the two-flop synchronizer and
       the reset synchronizer.

The lanes are ``u_lane_base`` and ``gen_tag[t].u_lane`` for t = 1 to
``NUM_TABLES``. Inside a lane the macros are ``u_bank0/u_macro`` and
``u_bank1/u_macro`` in the generate block ``gen_bank``, and the queue macros
are ``u_mdq/u_word[0..3]/u_macro``. The floorplan and constraints find them by
these names.

Memories and entry formats
==========================

.. list-table::
   :header-rows: 1
   :widths: 20 22 12 46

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
     - 2 per table, 14
     - Two banks a table. A bank has 256 rows of four 16-bit entries and one
       port.
   * - Base table
     - ``fakeram7_128x64``
     - 2
     - Two banks. A bank has 128 rows of thirty-two 2-bit counters and one
       port.

The requirements count 18 SRAMs, which was the figure for the planned six
tables. With seven tables the block has 20.

The table macros have no write mask, so every update is a read-modify-write of
a whole 64-bit row. A read on a single-port bank returns the word one cycle
after the address, and read data in a write cycle is never used. The register
file returns the old word when one address is read and written in one cycle.

Queue entry
-----------

One queue entry holds everything that training and a redirect need. Its width
is 83 + 24T bits for T = ``NUM_TABLES``, so 251 bits with seven tables (203
and 227 with five and six). The rest of the 256 bits is written as zero.
Macro k holds entry bits [64k+63:64k].

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Field
     - Bits
     - Seven tables
   * - PC bits 15 to 5 (``pc_low``)
     - [10:0]
     - [10:0]
   * - Upper-PC pointer
     - [14:11]
     - [14:11]
   * - Branch-slot mask
     - [30:15]
     - [30:15]
   * - History pointer
     - [42:31]
     - [42:31]
   * - Four slot groups of 10 bits
     - [82:43]
     - [82:43]
   * - Row index of every tagged table, 9 bits each
     - [83+9T-1 : 83]
     - [145:83]
   * - Tag of every tagged table, 11 bits each
     - [83+20T-1 : 83+9T]
     - [222:146]
   * - Useful-was-zero bits, four per tagged table
     - [83+24T-1 : 83+20T]
     - [250:223]
   * - Zero
     - [255 : 83+24T]
     - [255:251]

Group g occupies bits [43+10g+9 : 43+10g] as {provider[2:0], alternate[2:0],
counter[2:0], alternate direction}. The index, tag and useful-was-zero fields
keep the order of ``md_idx``, ``md_tag`` and ``md_uzero``, so table t has its
row index at [83+9(t-1)+8 : 83+9(t-1)], its tag at
[83+9T+11(t-1)+10 : 83+9T+11(t-1)], and its useful-was-zero bit for group g at
83 + 20T + 4(t-1) + g. The fields that a redirect returns (``pc_low``, the
pointer and the history pointer) all lie in macro 0.

Upper-PC table
--------------

PC bits 47 to 16 change rarely between neighbouring blocks, so the queue keeps
them once in a 16-entry flop table and each queue entry holds a 4-bit pointer.
A write whose upper bits match a held entry points to it. Otherwise it takes
the free entry with the lowest index.

A table entry is held while some entry that is written and not yet released to
training points to it. The queue does not count users. It rebuilds the held
set by a scan of the entry pointers, 16 queue entries a cycle, so a full scan
takes eight cycles. A pointer taken while a scan runs may sit in a group that
the scan has passed, so every pointer taken since the start of the previous
scan counts as held as well. The held set therefore always contains every entry
in use, and a released or squashed entry frees its upper-PC entry up to 16
cycles late.

Tagged entries and rows
-----------------------

A tagged entry is 16 bits wide, with tag[10:0] in bits [15:5], a signed 3-bit
counter in bits [4:2] and a 2-bit useful field in bits [1:0]. The counter runs
from -4 to +3 and predicts taken when it is at least 0. Entry k of a row is
row bits [16k+15:16k] and serves slots 4k to 4k+3 of the block, which we call
slot group k. One row therefore covers a whole block. The 9-bit tagged index
from fetch is bank in bit 8 and row in bits 7 to 0.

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
``md_valid`` and ``rdr_valid`` straight from their pins.

Prediction
----------

Fetch presents ``pred_valid`` with one index per table in cycle t. Each lane
registers its own index in t. In t+1 the lane's arbitration multiplexer drives
the address of the bank named by the index, and the macro captures it at the
end of the cycle. In t+2 the macro reads, and the lane registers the row of
that bank. In t+3 the row register drives ``pred_row`` (or ``pred_base_row``)
and ``pred_rsp_valid`` is high. The rows hold their last value while
``pred_rsp_valid`` is low, and they are zero in reset.

The fetch pipeline allows four cycles from index to row. We use three and keep
the fourth as margin. It was meant for a transport stage in case the rows had
to travel far, but the lanes stand against the west edge, so no such stage is
needed and the latency is fixed at 3.

A prediction always wins its bank, except while the lane clears its banks after
reset. A lane raises its clearing-done flag in the cycle after its last
clearing write and takes predictions from the cycle after that. That is the
cycle in which ``md_ready`` first rises, because the queue registers the lanes'
flag into ``md_ready``. A prediction reads the bank, never the pending-update
buffer, so an update whose bank write has not been issued is not visible to it.
Because each bank write carries every update merged into that row so far, a
prediction always returns the row after some prefix of its updates in block
order, and that prefix never shrinks.

Fetch predicts only blocks that it will write, so predictions stop soon after
``md_ready`` falls. Training relies on this. A workload in which every
prediction targets the bank that training needs would otherwise starve the
lane. With predictions paused the lane gets the bank back, the queue drains,
and ``md_ready`` rises again. The fetch unit must also spread the bank bit of
each tagged index (see Throughput).

Metadata write
--------------

Fetch writes one block per cycle over ``md_valid`` and ``md_ready``, and
``md_id`` tells it the entry ID that the write receives. IDs are 8 bits, the
7-bit queue index and a phase bit that flips at each wrap, so that the age of
two IDs compares exactly.

A write accepted in cycle t sits in the input register in t+1. In that cycle
its PC bits 47 to 16 are compared with all 16 upper-PC entries, the matching
or lowest free entry is chosen, and the four macros are written. The queue
counts a write as occupying its entry from the cycle it is accepted.

When a write needs a new upper-PC entry and all 16 are held, it stays in the
input register and ``md_ready`` falls. A write accepted in the next cycle,
before ``md_ready`` has fallen, waits behind it in a skid register. Both
continue in order once a release or a squash frees an entry, so no write is
lost.

``md_ready`` is low while the core domain is in reset or clearing, while 128
entries occupy the queue (written and not yet released to training), while a
write waits for an upper-PC entry (from its second cycle in the input
register) and in the cycle after any redirect. The redirect case is why the
``md_ready`` flop sees ``rdr_valid`` at the pin. The first write on the new
path is then in the second cycle after the redirect or later. The full check
is kept short on purpose. It adds the write of the cycle last and uses the tail
from before a squash, so ``md_ready`` may stay low one or two cycles longer
than the exact rule, and it is already low at 127 entries when a write is
accepted.

Redirect and read-back
----------------------

An entry is open from its write until a closing record for it or for a
younger block is judged, unless a redirect squashes it first. ``rdr_valid``
with ``rdr_id`` in cycle t is registered, and in t+1 it is judged against the
queue as it stood at the start of cycle t. With d = (``rdr_id`` - oldest) mod
256, where oldest is the ID of the oldest open entry, and ``count`` the number
of open entries, the named entry is live when d < count, unwritten when
count <= d < 128, and released when d >= 128. A squashed entry counts as
unwritten, and an entry that is closed but not yet taken by training counts as
released.

For a live entry every younger entry is squashed, the tail moves to
``rdr_id`` + 1, and the named entry itself stays live. Its full PC and
history pointer come back on ``rdr_rsp_pc`` and ``rdr_rsp_hist`` with
``rdr_rsp_valid`` in t+3. The read-back has the same three stages as a
prediction. In t+1 the registered ``rdr_id`` addresses the queue's read port,
with priority over the retire read-ahead. In t+2 the word of macro 0 comes out
and its pointer selects the upper-PC entry. In t+3 the response register
drives the outputs. An entry that still sits in the input or skid register is
not in the macros yet, so the read-back then takes its fields from that
register.

For a released entry every open entry is squashed, the tail moves to the
oldest open entry, and ``rdr_rsp_valid`` comes in t+3 with ``rdr_rsp_live``
low. Closed entries that training has not yet taken stay and train. A redirect
to an unwritten entry is ignored and counted in ``RDR_IGNORED``. A write
accepted in the cycle of a live or released redirect is younger than the
redirect, so it is squashed too. A write in the cycle of an ignored redirect
stands.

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

Records are registered at the pins and judged in the next cycle, in the same
cycle as a redirect that came with them, and after it. A record that names an
entry that is not open then is dropped and counted in ``RET_STRAY``. This
covers a record for an entry that the redirect squashes and a record for the
entry written in the record's own pin cycle.

``btq_mdq`` reads entries ahead from the head, one per cycle, into the
four-entry buffer of ``btq_retire``. The read-ahead stops for a cycle whenever
a redirect takes the read port. Records are applied in order. A branch record
sets the slot's retired, taken and mispredicted bits in the block's outcome,
and a later branch record for the same slot overwrites them. The slot mask
came from prediction, so a branch that the predictor did not know can retire
outside the mask. It is recorded and trained like any other.

A record whose entry is open but not yet in the buffer waits. Up to four
records wait in order, and the records taken in a cycle join behind those
still waiting after that cycle's application. ``ret_ready`` is high in a cycle
only when the records still waiting from the cycle before and those that
transferred in it number two or fewer. The rule does not count on a record
being applied in the same cycle, which keeps the pairing compare out of the
``ret_ready`` path. Records therefore keep transferring while earlier ones
wait for their entry, and the head can be released every cycle. A redirect
that squashes the entry of a waiting record drops the record without counting
it, because the record named an open entry when it transferred. The model
check found this case (see Model checking).

A closing record closes its entry and every older open entry, oldest first,
when it is judged, also while it then waits for its entry. The entry's outcome
is complete once the record has been applied. The closed entries leave the
buffer from the head, one per cycle, into the block register for
``btq_train``, and that is when the queue releases them. Until its closing
record is judged a redirect can still name a block. Each entry that a younger
closing record closed trains with the records it has received and counts in
``RET_SKIPPED``.

One corner needs an extra rule. When the ROB has left out the closing records
of the oldest blocks, a record for a younger entry can wait while the buffer
holds four open entries and the read-ahead cannot move on. While the record at
the front waits for an entry beyond a full buffer of open entries, the oldest
buffered entry is closed as skipped, one each time the read-ahead refills the
buffer (about one every four cycles), until the read-ahead reaches the
record's entry. This too came from the model check.

The block handed to training carries ``pc_low``, the mask, the four groups,
each table's index, tag and useful-was-zero bits, the 16 retired and taken
bits, and the first mispredicted slot (the lowest slot number with a retired
mispredicted branch).

Training decode
---------------

``btq_train`` takes completed blocks into a two-entry input queue and decodes
one per cycle, by the update rules below, into at most one request for each
lane. A tagged request carries the row index, one tag, and for each of the
four entries an operation (none, update, allocate or age), a direction and
useful-up and useful-down flags. A base request carries the row, the half and,
for each of the 16 slots, a move flag and a direction.

All requests of one block leave in the same cycle from registers, because they
fan out to every lane. They pass the transport register in the top and enter
each lane's input queue of six requests. ``btq_train`` keeps a credit count
for each lane. A lane returns a one-cycle credit pulse when a request leaves
its input queue, through one register in the top. A block stalls only when a
lane that it needs has no credit. The round trip of request and credit takes
five cycles, so six entries let one lane take a request in every cycle.

Lane arbitration and the pending-update buffer
----------------------------------------------

In each cycle each bank of a lane goes to clearing, else to a prediction read
that targets it, else to the operation that the buffer offers for that bank.
The buffer picks that operation a cycle ahead, from its registered slot
states. Reads come before writes and older slots before younger ones. A bank
offers its oldest pending read, else the read of a request that is just
taking a slot, else its oldest dirty row. Only one buffer read goes per lane
and cycle, because the buffer merges one landing row per cycle. When both
banks have a read ready, they take turns.

A buffer slot is free, reading, dirty or clean. The request at the head of the
input queue is compared with the four slots.

- On a miss it takes a free or clean slot, the oldest such, and parks there in
  the reading state. The read is issued when the bank is free. When the data
  lands, the parked request is merged into it and the slot becomes dirty, or
  clean if nothing changed.
- When the row is dirty or clean, the request is merged there without a read.
  A slot whose row changes becomes dirty. A landing row takes the merge first,
  so a hit then waits one cycle.
- When the row is still reading, the request waits at the lane input until
  the data lands. No row is ever read twice into the buffer.
- When no slot is free or clean, the request waits at the lane input.

The compare, the merge and the write of the result into the slot take one
cycle, so the next request to the same row sees the result. This loop cannot
be pipelined, and it is kept inside the lane next to its banks. A row that the
merge leaves unchanged is not written to the bank. A written row stays in the
buffer as a clean copy until its slot is needed, so neighbouring blocks that
share a row often hit without a read. A dirty row's bank write and a changing
merge into the same slot can fall in one cycle. The write then carries the old
row, so the slot stays dirty and is written again. A written row becomes clean
only when no merge changed it in the same cycle.

A lane takes one request per cycle when they hit the buffer, and about 0.8 per
cycle when every request misses and no prediction takes its banks.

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
Training never sets both useful flags of one entry. The lane would let the
step up win.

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
``AGING_PERIOD`` at every trained block. When the count reaches the period and
``CTRL.AGE_EN`` is set, a sweep follows that block and the count restarts from
zero. ``AGING_PERIOD`` resets to 65,536 and has a floor of 4,096, so a smaller
value written reads back as 4,096.

A sweep is a barrier in the training stream. Every tagged lane receives one
age request for each of its 512 rows, and no block request goes to any lane
until the sweep has been issued to every tagged lane. An age request
decrements every useful field of the row that is not zero. Because each lane
applies its requests in order, every block before the sweep trains before the
row is aged and every block after it trains afterwards.

``btq_train`` issues one age request to all tagged lanes at once, in a cycle
in which every tagged lane has credit. The rows alternate banks (bank 0 row 0,
bank 1 row 0, bank 0 row 1, and so on), so that both banks of a lane work at
once. The order of rows inside a sweep does not change the contents, because
no block request falls between them, but it halves the sweep's time when most
rows change. ``STATUS.SWEEP`` is set from the cycle after the block that
starts the sweep until the request for the last row is issued, and ``SWEEPS``
counts the sweep then. In the workload run a sweep takes about 515 cycles
(run 004).

Enables
-------

``CTRL.TRAIN_EN`` and ``CTRL.ALLOC_EN`` are sampled when ``btq_train``
decodes a block. With ``TRAIN_EN`` clear, completed blocks are released and
dropped without any table update. They count in ``DROPPED_BLOCKS``, not in
``TRAINED``, the LFSR does not step and they do not advance the aging count.
Every block that passes ``btq_train`` with ``TRAIN_EN`` set counts as trained,
also a block without a branch that produces no request. With ``ALLOC_EN``
clear no allocation is attempted and the LFSR does not step. With ``AGE_EN``
clear the aging count still advances, saturating at 131,071, and a sweep
follows the first trained block after ``AGE_EN`` is set again if the count has
reached the period by then. ``AGE_EN`` and ``AGING_PERIOD`` are read with the
count when a trained block issues, not when it is decoded.

Resets, clearing and modes
==========================

Each domain has its own reset pin and synchronizer (``rst_n`` for ``clk``,
``apb_rst_n`` for ``apb_clk``). The synchronizer is two plain flops that
sample the pin, and the logic behind it uses a synchronous reset, because
ASAP7 has no scan flip-flop with an asynchronous reset. A reset therefore
takes effect two edges of its own clock after the pin falls, and the domain
leaves reset two or three cycles after the pin rises. Each reset pin must stay
low for at least three cycles of its own clock (30 ns for ``apb_rst_n``). In
test mode the pin drives the reset directly and bypasses the synchronizer.

No port accepts a transfer while its domain is in reset, and every output of
the domain is 0 then. After the core reset each lane clears both banks, writing
zero to every row. Clearing owns both banks, so it takes exactly the first 256
cycles out of reset (the base lane writes its 128 rows and then waits).
``md_ready`` rises for the first time two cycles after the last clearing write,
and the lanes take predictions from that cycle on. A prediction made earlier
reads nothing and gets no response, and fetch issues none. ``ret_ready`` may
rise earlier, and a record then names an entry that is not open.

A core reset alone empties the queue, clears the tables again, resets the
LFSR, the aging count and every register, and drops every prediction or
redirect response in flight. An APB reset alone touches no core state except
the core side of the APB handshake.

The core side of the handshake is reset by the core reset and by the APB reset
pin, synchronized into the core domain. The APB side learns through a
synchronizer whether the core domain is out of reset and done clearing, and
until it is, it answers every access itself with ``PSLVERR`` and no effect. An
access in flight when either domain resets is abandoned on both sides and never
replayed. The one exception is an access that the core side had already
performed when the core reset arrived. It may complete without an error, and
the reset then undoes a write.

There are two modes. In ``func``, ``scan_en`` is 0 and the clocks run at their
own rates. In ``shift``, ``scan_en`` is 1 and both clocks run at 10 ns. Mode
changes happen only through ``scan_en``, and ``test_mode`` is static during
test.

Clocks, crossings, gating and scan
==================================

``clk`` (1176 ps) and ``apb_clk`` (10 ns) are asynchronous in ``func``. An APB
access crosses into the core domain by a four-phase handshake. The APB side
registers the pins, holds the address, write data and direction stable and
raises a level request, which the core side synchronizes with ``btq_sync``.
The core side performs the access once, holds the read data and error flag
stable and raises a level acknowledge, which the APB side synchronizes. It
starts an access only while the core domain is out of reset and done clearing,
so a request still held across a core reset is never started again. The APB
side has ended such an access, with the response from before the reset or with
PSLVERR, long before clearing ends. The request then falls, and the acknowledge follows it, before the next access
starts. Every signal that crosses is either synchronized by two flops or held
stable and qualified by a synchronized flag. Each crossing, and each path from
a reset pin, is bounded by a ``set_max_delay`` of one ``clk`` period without
the clock trees' latency, with the hold check cut, so that held data always
settles before its flag is seen.

Pipeline registers are gated by ``btq_clock_gate`` from the valid of the stage
before. The gates' test enable is ``scan_en``, so every register shifts in
``shift``.

There are 16 scan chains, stitched by location after the first global
placement. The die is cut into four bands of equal flop count from north to
south, and each band into four regions from west to east, one chain a region.
A chain runs down the west half of its region and back up the east half, so
that it starts and ends toward the scan pins on the north edge. The 10,750
scan flops form 16 chains of 671 to 672 flops (run 006). ``scan_in`` and
``scan_out`` are timed on ``clk``. A chain that holds ``apb_clk`` flops takes
them first and passes a lockup latch into its ``clk`` flops. All 73 flops on
``apb_clk`` fall into chain 3 (run 006), so the block has one lockup latch,
``scan_lockup_3``. Each synchronizer's first stage is followed in its chain by
its own second stage, so no chain ends on a first stage and no first stage
feeds anything but its second stage. The scan flops have only an inverted
output, so every flop inverts the shifted data. ``scan_out`` is tied low in
the RTL, and the stitching stage connects each output buffer to the last flop
of its chain.

Layout keeps ``scan_en`` a timed input, bounded to one ``clk`` period without
the clock trees' latency and with no hold check, so that repair builds a
buffer tree from it to every scan flop and clock gate. Each sign-off mode holds it constant by
case analysis. The shift simulation (``make check-scan``) shifts every chain
on the stitched and on the routed netlist and passed on both in run 006. It
failed as it should on a netlist with one chain cut and on a chain list with
a chain two flops short, and it stops with an error when the simulator does
not run.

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
   * - Clock-domain crossings and reset pins
     - one ``clk`` period
     - 1176 ps

Run 006 measured the routed and extracted A0 against these figures. At SS
the clock reached its sinks at a mean of 254 ps and 301.7 ps at the latest,
and the worst register-to-register setup slack was +32.7 ps, on a path from a
lane's input queue into a slot of its pending-update buffer. The worst output
had +233.8 ps of setup at SS. Hold at FF was +9.6 ps with the A0 uncertainty,
less than the 10 ps of hold uncertainty that B0 adds (see Results so far).

Port budgets are counted from the mean clock arrival at the registers, so a
port register far from the mean loses part of its budget. That is one reason
every port is registered next to its pin. The fetch inputs go to registers in
the lane channels and the queue channel, at most about 90 um from their pins,
which a few buffers cover in the 611 ps. The ``rdr_valid`` and ``md_valid``
paths into the ``md_ready`` flop are a few gates.

The SRAM read leaves about 800 ps for the wire and the bank multiplexer in
front of the row register, so the read paths are easy. The long wires are the
request fanout from ``btq_train`` to the eight lanes and the rows from the
lanes to the west edge, and each has its own register stage (the transport
register and the lane's row register). The compare, merge and buffer write
loop of the lane is the path that cannot be pipelined, and it stays inside the
lane. The lanes compute the tag compare and the change flag for every slot in
parallel with the row compare, which keeps that loop short.

The SRAM inputs need 55 ps of hold at every corner, which is long next to a
flop's clock-to-output at FF. Their address, data and enables pass through the
lane's arbitration multiplexer, which adds delay for free, and the SRAM clock
pins hang on the register tree instead of a separate macro tree, so no skew is
spent against the SRAMs. Together these keep the hold buffers under 10% of the
cell area. In run 006 repair added 4,885 hold buffers, 3.7% of the cell area.

Data transition is limited to 160 ps (120 ps for B0) and clock transition to
80 ps, which the SDC also sets on the clock paths. The sign-off check also
holds the clock pin slew to 60 ps at the typical corner. SLVT cells may be at
most 28% of the cells. In run 006 the clock transition was at most 66.6 ps at
SS and 57.9 ps at TT (see Clock tree), the sign-off run read 42 ps of clock
slew at TT, and the 364 SLVT cells, all in the clock tree, were 0.6% of the
cells.

Floorplan
=========

The scripts build the floorplan from the synthesized netlist and find the
macros and pins by their names. The figures below are those of run 003 (commit
d080bd6, seven tables).

Outline
-------

The floorplan script sums the cell area of the netlist, counting each flop at
the area of the scan flop that replaces it, adds the macros, and sizes a core
for 53% utilization in a die twice as tall as wide. The core margin is 1.08 um
at the sides and 2.16 um at the top and bottom. For run 003 this gave a die of
136.24 by 272.43 um (2.000 to 1) and a core of 134.08 by 268.11 um, at a
starting utilization of 53.00%.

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
     - 14
     - 702.2
     - 9,831.4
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
     - 20
     -
     - 11,677.2

Every macro has its pins on its west edge on M4, and obstructions on M1 to M4
only, so M5 to M7 pass over the macros. Macros start on a multiple of the M4
pitch (0.048 um), so that every macro pin lies on an M4 track. Rows stop
1.0 um short of a macro at its sides and 2.0 um above and below it, no row
piece shorter than 14 um is kept, and a placement blockage over each of these
keep-outs holds global placement out of them too. Macros are fixed before
placement.

Two placement rules came from the first detailed route of run 006, which left
shorts and spacing faults on M4 at the pins of the macros facing west. Each
macro whose pins face west now stands with an M5 track 0.028 um outside its
edge, as the mirrored macros have at their east edge, because with a track
over the middle of its pins the router's via onto a pin reached the macro's
supply rails 0.048 um inside the edge. Macros stacked in a column stand
0.192 um apart, because the lowest pin of a macro lies too close to the
obstruction of the macro below it. The tile and column sizes below are those
of run 003, before these gaps.

Table field
-----------

Each table forms a tile of its two banks with a lane channel between them.
Bank 0 is mirrored (MY) so that its pins face east into the channel, and bank 1
is unmirrored (R0) with its pins facing west. The channel holds the lane and
the hold buffers of the 148 SRAM inputs of its two banks. It is 22 um wide for
a local density near 55%, which makes a tagged tile 55.44 by 42 um and the
base tile 55.44 by 21.6 um.

Two columns of tiles stand against the west edge from the south, back to
back, and the macros in a column stand 0.192 um apart, too close for a row
between them, so no row beside a macro is shorter than 14 um. The west column holds the base tile at its foot and the lower half
of the tagged tables above it, T1 to T3 with seven tables, 147.6 um in all.
The east column holds the rest from the south, T4 to T7, 168 um. The field is
110.88 um wide.

The core is 134.08 um wide, so a strip of 23.2 um is left east of the field
along its whole height. It holds rows wide enough for tap cells and gives the
B0 ECO room beside the lanes. The script widens the channels only if that
strip would be narrower than 15 um (a 14 um tapped row and its 1 um keep-out),
and stops with an error if the core is too narrow for two columns with 22 um
channels.

Run 003 measured the cell density inside each 22 um channel after detailed
placement at 48.8% to 54.4% for the tagged lanes, 52.5% for the base lane and
53.4% for the queue, all near the 55% that the channel width was set for.

North region
------------

Above the field the core has about 100 um over the east column and 120 um over
the west column. The queue tile stands in the north-west corner, flush with
the west and north edges. Words 0 and 1 are mirrored on the west side of a
22 um channel and words 2 and 3 unmirrored on its east side, words 0 and 2 on
top, so the tile is 38.72 by 67.2 um. The channel holds the queue logic. The
rest of the logic (``btq_retire``, ``btq_train``, ``btq_csr``, ``btq_apb``
and the transport registers) has no fence. Timing-driven global placement at
a target density of 60% places it in the north region and the east strip.

Pins
----

- The west edge carries the ``pred_`` pins of each table beside its tile, so a
  table in the east column has its pins at the height of its tile.
  ``pred_valid`` and ``pred_rsp_valid`` sit at the middle of the field, and
  the ``md_`` and ``rdr_`` pins beside the queue tile. That is 940 pins for
  seven tables, at least 0.128 um apart.
- The east edge carries the 35 ``ret_`` pins at its north end, 0.5 um apart
  and ending 4 um below the corner.
- The north edge carries the scan and test pins around 45% of its width from
  the west, and both resets, ``apb_clk`` and the ``apb_`` pins around 75%,
  0.5 um apart. ``clk`` is on M7, 2 um from the north-east corner, where the
  core's clock spine ends beside the ROB.

Pins on the west and east edges alternate between M4 and M6, and pins on the
north edge between M5 and M7. Beside a macro flush with the west edge (and its
2 um keep-out) M4 is blocked, so the pins there use M6 alone. This covers the
whole west column, the queue tile and the east-column pins at those heights.
Every pin sits on a track of its layer. Signals route on M2 to M7 and clock
nets on M4 to M7, and M8 and M9 carry only the grid.

Clock tree
----------

The tree builder grows the ``clk`` tree from a BUFx24 root buffer at the
``clk`` pin in the north-east corner, with a skew bound of 40 ps. The root and
every buffer below it (BUFx8, BUFx12f and BUFx16f) are SLVT, which takes about
35 ps off the insertion of the whole tree against LVT (run 006). SLVT cells serve the
clock trees alone. Nets of the tree that drive only buffers get twice the
normal width and spacing on M4 to M7. While the tree is built and repaired,
the clock wires are estimated on M5 and M6.

The SRAM clock pins are taken off the clock net before the tree is built, so
that the builder balances the registers alone and gives the macros no tree of
their own. Each SRAM then gets a BUFx12f of its own, placed 2 um beside the
macro at the height of its clock pin. The buffer is fed from the net of the
tree within 35 um of the pin whose arrival, with the buffer's delay and the
wire to it, comes closest to the registers' median arrival less 10 ps. The
lead eases hold into the SRAM inputs. In the first tree of run 006 each SRAM
hung on the leaf nearest its clock pin. The clock pins (25 fF each on the
register files) made that leaf slow, and it arrived 60 to 140 ps before the
gated registers around it. With a longer reach one queue macro took a leaf
60 um away and arrived about 70 ps after the registers, so the reach is
35 um.

Run 006 measured the final tree on the extracted layout with the project's
clock check (``make check-clock``), over every sink including the SRAM clock
pins, against limits of 350 ps insertion, 80 ps skew and 80 ps transition.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Transition (ps)
   * - SS
     - 301.7
     - 66.5
     - 66.6
   * - TT
     - 234.4
     - 52.1
     - 57.9
   * - FF
     - 198.9
     - 44.0
     - 55.4

The fix for finding R11 of Oder-BTQ design review also called for a
hand-built trunk, with M6 along the top of the field, M7 down each channel
and buffers placed in the channels beforehand. It was not built, because the
tree builder's tree rooted at the pin met the limits with 48 ps of insertion
margin at SS in run 006. The root at the pin, which is the heart of R11, is kept.

Power grid
----------

The grid has M1 and M2 rails on the rows. Above them, M5 straps 0.216 um wide
and M6 straps 0.288 um wide stand every 5.4 um for each net, and M7 straps
0.544 um wide every 10.8 um. The main grid lies on M8 (horizontal) and M9
(vertical), whose straps are 1.6 um wide. M9 runs every 10.8 um for each net
across the whole core, and M8 runs every 10.8 um for each net across the
whole core as well, over the macros too. Neighbouring M9 straps are then tied
on M8 all along their length, which makes the drop depend less on how often
the level above feeds them.

The rails reach the M5 straps through stacked vias where they cross, and the
macros' M4 supply pins join the M5 straps. A macro's current leaves its M4
pins only where M5 straps cross them and runs along those straps to the next
M6 strap, which is why M5 and M6 are dense and M5 is nearly twice the stock
width. From M6 up, each layer joins the next through a via array of its own,
with no stacked via, because a stack leaves pads on the layers between that
are wider than M6 and M7 may be across their direction. The cuts of these
arrays stand at a pitch of 0.078 um on V6 and 0.114 um on V7 and V8, because
the default arrays break the spacing rules of V6 and V8. The M9 straps are the
block's supply pins.

The first sign-off run of run 006 found this grid too weak at the macros, with
0.12 um M5 straps and M6 straps every 10.8 um, no M7 straps and stacked vias
from the main grid down to M6. It read 3.82% of static drop on VDD and 3.31%
on VSS, and the stacked vias broke width, spacing and enclosure rules of M6,
M7, V6 and V7. A first try with 0.12 um M5 straps at 5.4 um still read 3.21%
at the queue macros. The grid described above passed in the second run.

The sign-off IR analysis feeds every M9 strap at points 50 um apart along its
length. The core's grid above the block carries the bumps at a 50 um pitch
and crosses every M9 strap, so each strap is fed where that grid meets it. A
single point for each bump, with the straps between bumps fed only through the
block's own M8, would leave out that grid and read a larger drop. In a
hierarchy the drops of the levels add, so the 3% limit counts from these feed
points down, and the core's grid above them has its own share. The core must
feed the straps at least this often, as Oder-BTQ ports and registers states
under Integration requirements.

Sign-off takes 2.0 mW for each ``fakeram_256x64`` and 1.2 mW for each
``fakeram7_128x64`` and ``fakeregfile_128x64`` as the stated macro powers,
35.2 mW for the 20 macros. The table field's macros alone draw 30.4 mW of
that in about 110.88 by 168 um, some 1.6 W/mm2 before the lanes are counted.

.. list-table::
   :header-rows: 1
   :widths: 28 30 14 14 14

   * - Analysis
     - Layout and power
     - VDD drop
     - VSS rise
     - Worst place
   * - Estimate (run 005)
     - First floorplan after detailed placement, 53.4 mW estimated, feed
       points 50 um apart
     - 1.52%
     - 4.69%
     - VSS at the queue macros
   * - Sign-off (run 006)
     - Routed and extracted A0, 102.3 mW
     - 1.96% (13.7 mV)
     - 1.56% (10.9 mV)
     - ``u_mdq/u_word[1]/u_macro``
   * - Sign-off (run 008)
     - Routed and extracted A0 with continuous M8 straps, 102.4 mW
     - 1.77% (12.4 mV)
     - 1.20% (8.4 mV)
     - ``u_mdq/u_word[0]/u_macro``

The estimate of run 005 put the table field at 1.52% on a 50 um feed pitch,
which set the M8 and M9 density over the field. Its worst point, 4.69% on VSS
at the queue macros, came from the queue tile reaching the sparse north M8
straps only through the M5 and M6 straps, and the queue tile now has M8
straps of its own. Sign-off in run 006 reads 1.96% on VDD and 1.56% on VSS, both
at queue word 1, at a total of 102.3 mW. Of that, 92.9 mW is macro power, the
kit's Liberty figures for the macros together with the stated macro powers.
Both analyses rest on typical-only SRAM views, so their figures are estimates
in that sense.

Until run 008 the M8 straps over the field were pieces over each macro that
stopped at its edge, between core straps every 21.6 um that stopped there too,
so neighbouring M9 straps in the field were tied only through those pieces and
M6. Continuous straps every 10.8 um lowered the estimate from 1.64% to 1.46%
at a 100 um feed pitch and from 0.82% to 0.68% at 50 um, with no cost in
timing or overflow at global route, since M8 carries no signal, so they are
kept (run 008 gives the comparison). The estimate reads less than run 005 did
because the grid was strengthened in run 006. Sign-off keeps the 50 um feed
pitch that the integration requirements state, and with the continuous straps
it read 1.77% on VDD and 1.20% on VSS in run 008.

Throughput
==========

A trained block needs one queue read, one pass through ``btq_train`` and at
most one request to each lane. A request costs a bank read when it misses the
buffer and a bank write when the row changed. With fetch predicting every
cycle and the bank bits spread evenly, each bank is free half the time, so a
lane has about one free bank cycle per cycle. A block touches two or three of
the eight lanes, so at 0.8 blocks per cycle a lane sees about 0.3 requests per
cycle and needs at most 0.6 of its free bank cycles. Buffer hits and skipped
writes cut that further.

This rests on the bank bits. The base bank is PC bit 6, so neighbouring blocks
alternate. The tagged bank bit (index bit 8) comes from the fetch unit's hash,
which must spread it evenly, for example by including PC bit 6. If a table's
bank bit is constant, predictions and training meet in one bank of one lane
and training starves. Run 004 saw exactly that. The testbench's front end
first formed the bank bit from PC bit 13, history and a constant, table 1's
short history left it at 0, and the rate was 0.6618, under the goal. With PC
bit 6 in the bank bit the rate was 0.7243. Larger buffers do not cure it (six
and eight slots gave 0.671 and 0.674), so the lanes keep four slots and the
requirement stands in Oder-BTQ ports and registers, section Integration
requirements. A workload that still sends every block to one bank of one
table, with predictions always in that bank, stops fetch when the queue is
full, which hands the bank back.

Sweeps are what costs the rate. With a training rate r outside sweeps, a sweep
of S cycles every P trained blocks gives

  rate = P / (P/r + S).

The workload run programs the aging floor, P = 4,096, so that its measured
window holds sweeps. A sweep takes at least 512 cycles, one age request per
lane and cycle. With the banks alternating, each bank gets 256 reads and at
most 256 writes, which fits into those cycles once predictions pause. They do
pause, because training stops for the sweep, the queue fills and ``md_ready``
falls. At r = 0.8 and S = 515 the formula gives 0.727, and run 004 measured
0.7241 with seven tables, with sweeps of about 515 cycles and about 0.80 blocks
a cycle outside them. The goal of two blocks every three cycles holds as long
as S <= P (1.5 - 1/r), which is 1,024 cycles at r = 0.8. Had the sweep taken
all of bank 0 before bank 1, a sweep with predictions in half of every bank's
cycles would have needed up to 2,048 cycles and given 0.57.

The workload run (``test=workload``) is the real loop. The testbench acts as
the front end, forms indices and tags from a synthetic program and its
history, reads predictions, writes the metadata and retires the branches with
their true outcomes. It prints ``FIGURE trained_blocks N`` and
``FIGURE train_cycles N`` over a window from the start of one sweep to the
start of the second sweep after it, and their ratio is held to at least
0.66667.

That is the sustained goal. The peak is one trained block every cycle, with no
bank contended and the ROB sending one or two closing records a cycle from a
backlog. ``test=queue`` measures it over 6,000 cycles and requires it (1.0000
with either, run 029).

Size
====

Synthesis of the full RTL at the slow corner (run 001, RTL at commit a9c5065
with the parameter overridden) gave these counts.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``NUM_TABLES``
     - Cells
     - Registers
     - Area with macros (um2)
   * - 5
     - 37,813
     - 8,678
     - 13,989
   * - 6
     - 42,326
     - 9,714
     - 16,003
   * - 7
     - 46,833
     - 10,750
     - 18,011

Each table adds about 4,500 cells, more than the 3,300 that the first estimate
assumed, because the lanes compute the tag compare and the change flag for
every buffer slot in parallel to keep the merge loop short, and the retire
read-ahead buffer holds four full entries. Seven tables come within 2.4% of
the 48,000 cells of the requirements, so ``NUM_TABLES`` is 7 from commit
bdb1fd0 on, and the block carries 20 macros.

Synthesis of the RTL at commit bdb1fd0 with each unit kept as a module (run
009) splits the block as below. Cells include the macros, four register files
in the queue and two SRAMs in each lane. The kept borders add 565 cells (1.2%)
to the 46,833 of the flat synthesis (run 001), with the same 10,750 flip-flops
and 144 clock gates.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Unit
     - Copies
     - Cells each
     - Flip-flops each
     - Clock gates each
   * - ``btq_mdq``
     - 1
     - 6,688
     - 1,839
     - 22
   * - ``btq_retire``
     - 1
     - 4,423
     - 1,386
     - 7
   * - ``btq_train``
     - 1
     - 3,393
     - 1,217
     - 11
   * - ``btq_lane``, tagged
     - 7
     - 3,780
     - 684
     - 12
   * - ``btq_lane``, base
     - 1
     - 3,664
     - 675
     - 12
   * - ``btq_csr``
     - 1
     - 1,682
     - 394
     - 0
   * - ``btq_apb``
     - 1
     - 352
     - 110
     - 0
   * - Transport, credit and reset registers in the top
     - 1
     - 736
     - 341
     - 8

After scan insertion, repair and detailed placement the block has 53,763
cells without taps (run 003). With the clock tree, the repair after it and
routing, the block signed off in run 006 has 59,109 placed cells at 56.3%
utilization. The sign-off size check of run 006 counts 46,581 cells, buffers and ties
aside, against its ceiling of 96,000.

Model checking
==============

The queue's entry life and the lane's read-modify-write pipeline are the
ordering rules that this block exists to keep. Both are model-checked in
Murphi, at the smallest size at which requests collide. ``make model``
generates each verifier with rumur, compiles it with ``-O2 -mcx16`` and fails
when a model reports an error or runs past 300 s. The lane model runs on two
threads and the two entry models on four. It runs outside continuous
integration. The entry figures below come from ``make model`` in run 031. The
lane figures are from run 008, and the lane model gave the same state count
again in 101 s in run 031. Idle fields are undefined, so equal queues and
buffers count as one state.

.. list-table::
   :header-rows: 1
   :widths: 16 50 16 18

   * - Model
     - Size checked
     - States
     - Time
   * - Entry
     - 3 entries, 6 IDs (two for each entry), 1 upper-PC entry and 2 upper PC
       values, read-ahead of 2, record queue of 4, training queue of 1
     - 2,380,512
     - 26 s (4 threads)
   * - Entry, omitted closing records
     - as above, with the ROB leaving out closing records (at most two
       omitted blocks live)
     - 11,645,256
     - 143 s (4 threads)
   * - Lane
     - 2 banks of 2 rows, 2 buffer slots, input queue of 2, 5 requests
     - 2,094,950
     - 70 s (2 threads, run 008)

The entry model's size is the smallest at which its rules still meet. With
three entries the read-ahead buffer of two can hold open blocks while a record
names the third. Six IDs give each entry two, so an ID is reused while a
record for its released block can still wait. One upper-PC entry with two
values lets two writes share the entry, and lets a write stall while the entry
holds the other value. The record queue of four and the transfer rule of
``ret_ready`` are those of the RTL.

Entry model
-----------

The entry model sends one message at a time. The messages are a metadata
write, a redirect to any of the 6 IDs (live, released or unwritten), the start
and the data of a read-ahead, the transfer of one or two retire records into
the record queue, the pairing of the oldest record, completion and release
of the head, and training. A record can be a branch record, a closing record
with a branch, or a closing record without one, and the modelled branch lies
outside the slot mask. A message that meets an entry in a state that does not
expect it is an error. The checker keeps its own view of each block and checks
four properties.

- Ownership. A block completes and trains at most once, never after its
  squash, and a record is never paired with a released or squashed block, even
  after its ID is reused.
- Data. A completed block has exactly the branches of its records, and every
  live entry points to an upper-PC entry that is held and holds its upper PC,
  which the redirect read-back also checks.
- Order. Blocks complete and train in queue order.
- Deadlock. Fetch and redirects can stop at any time, and from then on every
  state must make progress until the queue, the record queue and the
  training queue are empty. This covers a write stalled with every upper-PC
  entry held.

The record queue holds four records, those that wait for their entry followed
by those in the input register, and a transfer is allowed only while it holds
two or fewer, as for ``ret_ready``. A record that finds the queue full is an
error. Because ``ret_ready`` is registered, the RTL counts the records at the
clock edge before the transfer. The model counts them at the transfer, which
allows every order of the RTL and adds only orders in which the ROB waits a
cycle. With the input register left out of the count (a pair may transfer
while two or fewer records wait), a copy of the model lost a record after
three writes and three transfers of one, two and two records, before any entry
was read ahead (810 states, one thread).

The model keeps, for each upper-PC entry, the ID of its youngest user, and a
live redirect moves every stored ID younger than the named entry back to it.
The RTL instead rebuilds the held set by a scan, which holds every entry that
the model's rule holds and frees it at most 16 cycles later. With the
redirect step left out, the model failed when two writes shared an entry and
a redirect squashed the second.

Lane model
----------

The lane model steps one clock cycle per rule. In each cycle each bank is
taken by a prediction read, chosen freely, or by any one pending read or write
of the lane on that bank, so every arbitration order is covered. A read
returns its row in the next cycle, where the request that missed merges with
it. The request at the head of the input queue merges into a dirty or clean
row, waits if the row is reading, or takes a free or else a clean slot. Each
request carries its sequence number and the last changing update issued to its
row before it, and the checker uses them for four properties.

- Every update is applied exactly once and in order, so at each merge the row
  holds exactly the updates issued before it.
- No row is held twice in the buffer, a clean row equals the bank and a dirty
  row differs from it.
- When a row has no reading or dirty slot and no queued request, the bank
  holds every update issued to it.
- Once predictions stop, all work finishes within nine cycles under any choice
  of bank operations.

With a request allowed to merge into a reading row, as in design review
finding R1, the model failed after three cycles (test case
``lane_read_held_off``).

Counterexamples and the rules they decided
------------------------------------------

Three counterexamples changed the rules as first written. Each is a test case
in the repository's test inputs, and the testbench runs cover each (see
Oder-BTQ design review).

1. A record held across a redirect. ``ret_ready`` is a registered output, so
   the retire unit takes records before it can look at them and holds a
   record until the read-ahead reaches its entry. The model wrote a block with
   ID 0, took a record for it before the read-ahead, then a released redirect
   squashed the block and fetch wrote a new block that received ID 0 again.
   The held record was paired with the new block. A redirect now drops every
   held record whose entry it squashes (test case
   ``entry_record_held_across_redirect``).
2. A record beyond a full read-ahead buffer. With two closing records left
   out by the ROB, a branch record for the third entry waited for the
   read-ahead while the buffer held the two open blocks, and the queue hung.
   The oldest buffered entry is now closed as skipped, one per buffer refill, while the
   record at the front names an entry beyond a full buffer (test case
   ``entry_record_beyond_read_ahead``).
3. A write and a merge to one row in one cycle. With three back-to-back
   requests to one row, a dirty row's bank write and the merge of the next
   request fell in one cycle. The write carried the old row, and marking the
   slot clean broke "a clean row equals the bank" after six cycles. A written
   row now becomes clean only when no merge changed it in the same cycle
   (test case ``lane_write_and_merge_same_cycle``).

With the record register, a read-ahead buffer of one entry also passed, so the
buffer depth is set by throughput (two records of different blocks in one
cycle), not by correctness. The RTL holds four entries.

What the models leave out
-------------------------

The entry model leaves out the cycle timing of the ports. One rule is one
message, so two records of one transfer may be paired with other messages in
between, which covers the same-cycle cases and more. The read-back and the
write in the cycles after a redirect are not timed, and the read-back's upper
PC is checked when the redirect is applied. It also leaves out more than one
branch slot, the taken and mispredicted bits, a training queue deeper than
one, the counters, reset and clearing. At its size it has no fourth entry,
and with one upper-PC entry a write never chooses between a held entry and a
free one. ``make model`` checks it twice, as written and with omitted closing
records allowed (``OMIT_CLOSING``, at most two omitted blocks live at a time),
which checks the skip rule of counterexample 2. With that rule removed, the
second configuration deadlocks after two omitted closing records and the
third entry's branch and closing records (103,474 states, one thread). Two
omitted blocks are needed for this, because with one the record at the front
never names an entry beyond a full buffer.

The lane model leaves out the row contents (a row holds the sequence number of
its last changing update, so counters, tags and allocation are left to the
testbench and the reference model), clearing, the credit return, the
transport register and the prediction response path. It has two buffer slots
and two input queue entries instead of four and six, which give every
collision of one row, of one bank and of both banks. Aging sweeps reach the
lane as ordinary requests.

Results so far
==============

The runs in the run records (runs/) and the checks of continuous integration
have produced the following. Both levels passed the whole sign-off run in
both modes at every corner from one ``make signoff`` in run 008, at commit
d51f400 with the RTL of commit bdb1fd0, and the three levels with the 1.0 GHz
grade in the release 1.1 run, run 012 at commit f055c68.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check or run
     - Result
   * - Synthesis (run 001, RTL at commit a9c5065)
     - 37,813, 42,326 and 46,833 cells at five, six and seven tables, and
       10,750 registers with seven. ``NUM_TABLES`` was set to 7.
   * - Placement with six tables (run 002, commit a9c5065)
     - After detailed placement with ideal clocks, setup WNS +58.7 ps at SS
       (TNS 0), hold WNS +20.0 ps at FF, 48,453 cells, utilization 54.8%.
   * - Placement (run 003, commit d080bd6)
     - After detailed placement with ideal clocks, setup WNS +79.1 ps at SS
       (TNS 0), hold WNS +42.2 ps at SS and +19.9 ps at FF, 53,763 cells,
       utilization 54.8%. Hold buffers are 781 cells and 0.6% of the cell
       area. Cells are 97.7% RVT and 2.3% LVT, with no SLVT. The worst setup
       path runs from ``u_retire.open_id`` through the record compare. The
       lane channels are at 48.8% to 54.4% density.
   * - Training rate (run 004)
     - 0.6618 with six tables and the testbench's bank bit formed from PC
       bit 13, then 0.7243 with six tables and 0.7241 with seven with PC bit 6
       in the bank bit, against the goal of 0.66667.
   * - IR estimate (run 005, commit d080bd6)
     - On the first floorplan at an estimated 53.4 mW, 1.52% over the table
       field and 4.69% at worst, on VSS at the queue macros.
   * - Route and first sign-off run (run 006)
     - Failed on six checks. Unread APB inputs, ports without a buffer, hold
       of -6.0 ps at FF from ``scan_in[11]``, static IR of 3.82%, DRC faults
       in the grid's stacked vias, and one testbench run that a fix of the
       testbench cleared.
   * - Second sign-off run (run 006)
     - Passed all 28 checks that apply. Setup WNS +32.7 ps at SS in
       functional mode and hold WNS +9.6 ps at FF over both modes. LVS,
       equivalence and the gate-level simulation pass. IR drop 1.96% on VDD and 1.56% on VSS
       at 102.3 mW. No DRC marker outside the stock blocks and no router
       violation. 59,109 placed cells at 56.3% utilization, with 4,885 hold
       buffers (3.7% of the cell area) and 364 SLVT cells (0.6%), all in the
       clock tree. Lines 100% and branches 99.7% covered, training rate
       0.72405.
   * - Clock tree (run 006)
     - Insertion, skew and transition over every sink of 301.7, 66.5 and
       66.6 ps at SS, 234.4, 52.1 and 57.9 ps at TT, and 198.9, 44.0 and
       55.4 ps at FF (see Clock tree).
   * - Scan (run 006)
     - 16 chains of 671 to 672 flops with one lockup latch. The shift
       simulation passes on the stitched and on the routed netlist.
   * - Testbench, mutants and coverage
     - The ten testbench runs pass on the RTL. The mutant bars and the
       coverage bar (lines and branches at or above 90%) pass.
   * - Model checking
     - Both models pass at the sizes above.
   * - Equivalence, early sign-off checks and floorplan targets
     - Pass in continuous integration on the netlist and layout of the flow
       through global placement.
   * - B0 ECO (run 007, commit bdcc2f5)
     - With 10 ps of hold uncertainty and a 120 ps data transition limit, the
       A0 layout had 589 pins over the limit, nearly all hold buffers driving
       SRAM data pins, and +4.6 ps of hold at FF. The ECO put a BUFx2 behind
       each of those buffers and repaired hold where it missed a 6 ps margin:
       674 cells added (1.14%), none moved or resized, worst data transition
       104.5 ps, setup +32.7 ps and hold +4.6 ps at sign-off. The whole B0
       sign-off run gave SIGNOFF PASS with the frozen checks clean, and the B0
       netlist is proved equal to the A0 netlist.
   * - Both levels from one ``make signoff`` (run 008)
     - The first attempt (commit 1d64bc6) failed only the record check at
       each level, on the new aspect figure, and make rebuilt A0 before the
       ECO. With both mended, the second attempt (commit d51f400) gave SIGNOFF
       PASS for A0 (29 checks) and B0 (30 checks) with every own check and the
       B0 equivalence. A0: setup +32.6 ps at SS, hold +11.0 ps at FF, IR
       1.77%. B0: hold +6.1 ps at FF, worst data transition 105.8 ps, 675
       cells added (1.14%), none moved.
   * - Size by unit (run 009)
     - The units kept as modules add up to 47,398 cells, 1.2% above the flat
       netlist (see Size).
   * - Release 1.0 (run 010, commit 6511006)
     - ``make signoff`` again gave SIGNOFF PASS for both levels with every own
       check, ``make handoff`` wrote and checked the views of both, and
       ``signoff run --release`` passed on both configurations, with the
       figures of run 008.
   * - Closure of the 1.0 GHz grade (run 011)
     - The first placement at 1000 ps with A0's settings had +45.3 ps with
       ideal clocks and +7.5 ps routed in the flow (+17.5 ps at sign-off).
       Threshold choices in synthesis gave -18.8 to +16.4 ps routed, and LVT
       everywhere broke the 10% cap on hold buffers. Threshold swap and sizing
       after global routing gave +33.2 ps and was kept. The first whole
       sign-off run failed the reset crossing check, three transitions and
       the record; with the reset synchronizers' outputs kept in synthesis and
       transitions repaired after global routing, the grade passed 28 checks:
       setup +35.1 ps, hold +12.8 ps, IR 2.07%, 120.2 mW.
   * - Release 1.1 (run 012, commit f055c68)
     - One ``make signoff`` with release runs gave SIGNOFF PASS for A0, B0 and
       the grade with every own check, with the figures of runs 008 and 011,
       and ``make handoff`` wrote and checked the views of the three levels.
   * - Hand-off views
     - ``make handoff`` writes the GDS, abstract LEF, Liberty for SS, TT and
       FF, netlist, SPEF, the SDC of both modes and the pin order of each
       level, checks each one for every port, and requires the pin order and
       abstract of B0 and of the grade to equal A0's (Oder-BTQ integration
       notes, section Views).

RTL freeze
==========

The RTL is frozen at commit bdb1fd0, the last commit that changed the RTL.
A later change to the RTL needs a reason from a run report, a design review
or a failing test, and its commit gives that reason.

Speed grade at 1.0 GHz
======================

The core's faster bin runs ``clk`` at 1.0 GHz (1000 ps). The grade is a third
sign-off level, ``oder_btq_1g``, built from the released RTL to GDS in the
released outline with the released pins, beside A0 and B0, which stay as they
are and keep building the same databases.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Grade
     - A0
   * - ``clk`` period
     - 1000 ps
     - 1176 ps
   * - Setup and hold uncertainty
     - 35 and 10 ps (B0's)
     - 35 and 5 ps
   * - Data and clock transition
     - 120 ps (B0's) and 80 ps
     - 160 and 80 ps
   * - Fetch inputs and outputs, retire inputs and ``ret_ready``
     - 530, 470 and 650 ps, as at A0
     - the same
   * - APB and scan shift
     - 40% of 10 ns, both clocks at 100 MHz in shift
     - the same
   * - Clock insertion and skew over every sink
     - at most 350 and 80 ps
     - the same
   * - SLVT share and hold buffers
     - at most 28% of the cells, under 10% of the cell area
     - the same
   * - Static IR drop
     - 3% a rail, with 2.35 mW per 256x64 SRAM and 1.41 mW per 128x64
     - 3%, with 2.0 and 1.2 mW
   * - Size and outline
     - 48,000 cells planned; A0's die; pins and abstract equal to A0's
     - the same
   * - Training rate
     - at least 0.66667 blocks a cycle
     - the same
   * - Power on the workload
     - recorded, no bound
     - 102.4 mW

The port delays stay in picoseconds. The grade is signed off at the same slow
corner, and the core's wires to these pins do not get shorter, so the block
takes the whole cut of the period on its port paths: 1000 - 470 - 35 = 495 ps
for a fetch output, 435 ps for a fetch input and 315 ps for a retire input or
``ret_ready``. Scaling the delays with the period would have given the ROB
553 ps to drive ``ret_valid`` where the requirements give it 650 (design review
S1).

Build
-----

``make grade-STAGE`` runs any stage or check for the grade in its own build
folder. Synthesis has its own script, with the grade's constraints
(``constraints/func_1g.sdc``, which sets the period and sources A0's constraint
files) and the threshold flavours that the grade's settings name. Every layout
stage runs A0's script through ``flow/grade_1g/stage.tcl``, which applies the
grade's settings after A0's, reads the grade's layout constraints where A0's
are read, and gives the floorplan the released outline (136.242 x 272.43 um)
instead of one sized from the grade's cells; the macros and pins then land
where A0's stand, which the hand-off comparison of pin order and abstract
checks. The grade adds one step to global routing
(``flow/grade_1g/groute_after.tcl``): setup repair on the global routes by
threshold swap and sizing only, with no buffer added and no cell moved, aiming
at 20 ps; hold repair at the ends that miss the 20 ps margin; and transition
repair with a 10% margin; then the incremental route. The clock tree, the
placement of every cell that the step leaves alone and the scan chains are
those of the stages before it.

Synthesis keeps the outputs of the two reset synchronizers as wires of their
own. Built for 1000 ps without that, it merged the core reset's test-mode
choice into the logic that the reset drives, with the ``rst_n`` pin read
there directly, and the sign-off reset crossing check failed on 1,573 pins.

How the margins were found
--------------------------

Run 011 follows the plan's order and records every step, the failed ones
too, with the worst path of each class, the channel density, the hold before
repair and the threshold mix. The figures there are the flow's own timing.

- The first placement at 1000 ps with A0's settings (synthesis with RVT and
  LVT, which chose 7.6% LVT) had +45.3 ps of setup at SS with ideal clocks.
  The retire pairing compare was the worst path, as design review S2 found,
  but at +45.3 ps rather than -96 ps, and the lane's compare-and-merge loop
  had +102.4 ps: the same RTL synthesized for 1000 ps is shorter than A0's
  1143 ps path, which was synthesized for 1176 ps. Routed, the same layout
  kept +7.5 ps in the flow and +17.5 ps at sign-off. The lane loop lost most
  on the way, because its flops sit behind clock gates of their own, on
  branches of the tree whose arrivals differ by up to about 40 ps.
- Threshold voltage from synthesis: LVT priced like RVT, SLVT allowed, and
  synthesis aiming at 930 ps, alone and together, gave between -18.8 and
  +16.4 ps in the routed layout. LVT everywhere gave +81.9 ps at placement,
  but its flops launch earlier at FF and hold repair took 11.3% of the cell
  area, over the 10% cap. None of these was kept.
- Sizing and threshold swap after global routing, with no cell moved, took
  the routed flow from +7.5 to +33.2 ps at a cost of 0.4% of power, and was
  kept. Synthesis was then made to keep the reset synchronizers' outputs
  (see Build), which left +28.1 ps, and transition repair was added to the
  same step, which left +27.2 ps in the flow and +35.1 ps at sign-off.
- Timing-driven placement is A0's, unchanged. The lane channels reached
  55.7% after repair, just above the plan's 55%, but the lane class kept its
  margin and detailed routing was clean, so the channels were not widened:
  that would move the macros, and the pins beside them must stay where A0 has
  them. Useful skew was not used, for the reasons of design review S2.
- The port paths keep well inside the block's shares in every step. In the
  released layout (run 012) the flow gives the ``ret_valid`` path into the
  retire clock-gate enable 247.6 of its 315 ps, the ``md_valid`` and
  ``rdr_valid`` paths into the ``md_ready`` flop 295.6 of 435 ps, the fetch
  outputs 375.5 of 495 ps, any fetch input 380.4 of 435 ps and ``ret_ready``
  197.7 of 315 ps.
- Hold before repair was -14.7 ps at FF on 444 ends with RVT flops, and -22.7
  ps on 539 ends with LVT flops. Hold buffers took 5.25% of the cell area in
  the released layout.
- No RTL change was needed.

Threshold mix and power against A0
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Grade (run 012, commit f055c68)
     - A0 (run 012, as run 010)
   * - Cells by flavour in the routed layout
     - 87.2% RVT, 12.2% LVT, 0.6% SLVT (the clock tree)
     - 97.7% RVT, 1.7% LVT, 0.6% SLVT
   * - Placed cells, cell area
     - 65,475, 8,919 um2
     - 59,109, 8,376 um2
   * - Hold buffers
     - 5.25% of the cell area
     - 3.67%
   * - Power on the workload, at TT
     - 120.2 mW, 108.7 mW of it in the SRAMs
     - 102.4 mW, 92.9 mW in the SRAMs
   * - Leakage at TT
     - 2.62 mW
     - 2.61 mW

Power grows with the clock, 17.4% for a clock 17.6% faster, and the
standard cells' share from 9.5 to 11.5 mW. Leakage at TT is 0.01 mW above
A0's. Without a workload, the
flow's own estimate puts leakage at SS 0.6% above the same layout without
that repair (run 011, steps 1 and 7).

What limits the grade
---------------------

- Setup: the worst path at sign-off runs from ``u_retire.open_id`` into the
  metadata queue's write pointer, with 35.1 ps to spare, and the retire
  pairing compare (``open_id`` into the slot flags) follows within 5 ps in the
  flow's report. The lane's compare-and-merge loop, which limited step 1 of
  run 011, keeps 88.8 ps once its cells were swapped and sized after global
  routing.
- Hold: 12.8 ps at FF, at a fetch input into a lane's prediction index
  register, with 10 ps of uncertainty. Hold buffers take 5.25% of the cell
  area, against the 10% cap; LVT flops would have taken 11.3%.
- The port paths keep 54 ps or more within the block's shares (the fetch
  inputs, 380.4 of 435 ps in the flow).
- The SRAMs have typical-only views, so every path that touches them, and
  their power and IR share, are estimates, as at A0.

Synthesis warnings
------------------

Every synthesis run of every level warns of two things in the RTL. Neither
changes the netlist, which is why the RTL stayed frozen for the grade.

- ``pick_oldest`` in ``btq_pub`` reads ``older`` from the module, not through
  its argument. In ``assign victim = pick_oldest(slot_spare)`` an event-driven
  simulator re-evaluates ``victim`` only when ``slot_spare`` changes, while the
  netlist follows ``older`` at once. The two agree all the same. ``older``
  changes only when a slot is allocated, and the allocated slot leaves the
  spare set at the same edge, so ``slot_spare`` changes too. Every entry of
  ``older`` that changes concerns that slot, which is no longer a candidate,
  so the oldest spare slot is the same under the old and the new ``older``.
  The other two calls stand in ``always_comb`` blocks, which are sensitive to
  what the function reads. The netlist is tested by sign-off's gate-level
  simulation, which runs the bench on the synthesized and the final netlists
  from three random starts and from all ones (``gatesim``, 20 items, in the
  sign-off runs of every level: runs 008 and 010 for A0 and B0, runs 011 and
  012 for the grade), and by the equivalence proofs of CI and of sign-off's
  ``rtl`` check.
- ``btq_retire`` reads ``queue_valid``, ``queue`` and ``queue_dead`` at
  ``i + consumed``, which can pass the end of the four-entry arrays, in the
  shift of the waiting records. Each read stands in an arm that the guard
  ``i + consumed < 4`` never takes: the choice then gives 0, and the ``if``
  leaves the waiting record as it is. Whatever the netlist reads past the end
  therefore reaches no register, and the same runs test it.

No RTL patch was needed for the grade, so ``older`` is not passed as an
argument.

Functional ECO C0
=================

C0 is the next base-layer revision of the 850 MHz block. It adds one function.
Software can bar each tagged table from allocation, while updates, predictions
and aging go on as before. C0 is an all-layer functional ECO on the routed B0
database, because B0 carries the hold uncertainty and transition limit that
came from A0 silicon correlation. It is a fourth sign-off level,
``oder_btq_c0``, with B0's limits. A0, B0 and the 1.0 GHz grade stay as
released and keep building the same databases.

Allocation bar
--------------

The bar lives in a register of its own, ``TABLE_CTRL`` at offset 0x040, so that
``CTRL`` and ``ID`` read exactly as on B0 (design review C1). Oder-BTQ ports and
registers lists it with the other registers and says how software finds it.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 10 50

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 6 to 0
     - ``ALLOC_OFF``
     - RW
     - 0
     - Bit t-1 set bars table Tt from allocation. Bits for tables beyond
       ``NUM_TABLES`` read 0 and ignore writes.
   * - 27 to 7
     -
     -
     - 0
     - Read 0 and ignore writes.
   * - 31 to 28
     - ``REVISION``
     - RO
     - 1
     - Base-layer revision. A write leaves it as it is and does not fail.

An access to ``TABLE_CTRL`` while the core domain is in reset or clearing
fails like every other access.

The bar acts on candidacy. A table whose ``ALLOC_OFF`` bit is set is removed
from the candidates of Update rules, section Allocation, before the LFSR
choice. The choice then works on the candidates that remain, with the same
LFSR step as before. It takes the first remaining candidate when r is not 0,
and the second remaining one when r is 0 and there is a second. When no
candidate remains, the block makes no allocation attempt. Nothing is written,
``ALLOCS`` and ``ALLOC_DROP`` do not count and the LFSR does not step, just as
when no longer table had a clear useful field. An attempt at a table that is
not barred is still dropped and counted in ``ALLOC_DROP`` when the live useful
field is no longer 0.

For example, take a block whose first mispredicted slot lies in group 1, with
T2 as provider and the useful-was-zero bit of group 1 set in T3 and T5. On B0
the candidates are T3 and T5. As the first attempt after reset, the LFSR steps
from 0xACE1 to 0x59C3, r is 3, and entry 1 of T3 receives the allocation.
With ``ALLOC_OFF`` = 0x04 (T3 barred) the only candidate is T5. The same
attempt steps the LFSR to 0x59C3 and allocates into T5, and T5 would be chosen
for any r. With ``ALLOC_OFF`` = 0x14 (T3 and T5 barred) no candidate remains.
The block allocates nothing, the LFSR stays at 0xACE1, and the next block with
a candidate makes the attempt that this one would have made.

The bar changes nothing else. Entries already in a barred table stay there.
They are updated when their table provides, their useful fields step and are
aged, and predictions read them as before. A barred table can still be the
provider, and the candidates are still the tables longer than the provider.
The bar is therefore an allocation policy, not a way to take a table out of
service. With ``ALLOC_OFF`` at 0, C0 behaves exactly as B0 at every port,
except that an access to 0x040 succeeds.

A write of ``TABLE_CTRL`` takes effect like one of ``CTRL``, for the blocks
that ``btq_train`` decodes after the write reached the core domain. A block
decoded before keeps its choice, and its allocation is written even if it
reaches the lane after the access has completed.

``ALLOC_OFF`` is reset like every other register. A core reset clears it
together with the tables, and an APB reset alone keeps it. After a core reset
every APB access fails until clearing has ended, and the first blocks can
retire soon after, before software has had a chance to write. If a barred
table must stay empty, software therefore writes ``TABLE_CTRL`` before the
core's first retire record after the core reset, and the core holds its ROB
until that write has completed. Otherwise mispredicts allocate into the table, and once the bar is
set nothing replaces those entries (design review C2). Oder-BTQ integration
notes give this boot order.

RTL change and sources
----------------------

The logic is small. ``btq_csr`` gets seven flops beside its other writable
registers, on the same clock and synchronous reset, with their address decode
and a field in the read multiplexer. Seven wires carry the bar to
``btq_train`` beside ``alloc_enable``, and each candidate bit gets one more
term in its AND.

The released RTL, testbench and reference model stay as they are. ``eco/``
holds three patches: one for the RTL, one for the reference model, which
removes barred tables from its candidates, and one for the testbench, which
adds the scoreboard's model of the register and the bar and the new run
``test=table_ctrl``. ``make c0-sources`` copies ``rtl/``, ``tb/`` and
``model/`` to ``build/c0_src`` and applies the three patches there, and it
stops when a patch does not apply. The description of the C0 level names these
patched copies, so its bench, coverage, mutant and equivalence checks read
C0's sources while the other levels read the released ones.

The released testbench never addresses 0x040, and the unmapped offsets that
its register run probes stay unmapped, so its ten runs run unchanged on the
patched RTL. The new run checks the following against the scoreboard:

- every bit of ``ALLOC_OFF`` alone, all tables longer than the provider
  barred, and a change of the bar between bursts of training,
- a core reset alone with the bar set, after which the bar reads 0 and the
  table receives allocations until the bar is written again,
- the bar written before the first retire record after a core reset, after
  which the table stays empty,
- an APB reset alone, which keeps the bar,
- the read-back of both fields, and of the unmapped offsets 0x03C and 0x044.

ECO method
----------

No tool computes a functional patch for a routed database, so the ECO script
finds the change itself. The patched RTL is synthesized with A0's synthesis
script and settings. ``scripts/eco_patch.py`` reads B0's routed netlist and
this synthesis netlist and simulates both on the same 32,768 random patterns.
Each pattern gives every register, every macro output and every input port a
random value, the same in both netlists, with registers paired by name, and
the script evaluates every net of both. The clocks and the scan pins that
layout added to B0's flops are left out, because the two netlists need only
agree in functional mode.

The sinks whose values differ (registers, clock gates, macro inputs and
output ports) take a copy of the synthesized logic that feeds them. The copy goes back from each sink to the nets of the new netlist whose
values equal those of a B0 net. A net that depends on a new register, or that
no B0 net matches, is never taken from B0, since a match there could hide a
difference on patterns that were not drawn (a new address decode, say).
Synthesis buffers are not copied. The inputs of the changed sinks are then
moved onto the new nets, and the B0 cells that are left without a load are
removed.

The edited netlist is then proved equal to the patched synthesis, register by
register, with ``scan_en`` held at 0. Random patterns seldom reach the read of
``TABLE_CTRL``, which needs the clearing done and a read of one address, so
the first proof names the APB response registers. Their inputs are added to
the changed sinks and the patch is made again from B0, up to four rounds, and
only a proved edit is kept.

The new flops become scan flops. Like the other ``btq_csr`` registers they are
not gated, and each joins the driver of the ungated ``clk`` tree leaf nearest
to it, where the clock check lists it as an added sink. Each is stitched into
the shortest scan chain at the time, between two ``clk`` flops where it adds
the least wire, so that the 16 chains stay within 10% of each other. New
cells are placed at the centre of the pins that they connect to and legalized
with every B0 cell locked.

Routing comes in two rounds. The nets of the edit are routed in an incremental
session and extracted first, because before that the new nets have no wires
and repair would see them as free. Setup, hold and transitions are then
repaired on those parasitics by sizing (threshold swaps included) and
buffering, with the B0 cells locked, the clock tree and the macros kept from
change, and only the new cells free to be sized. The nets that repair touched
are rerouted in a second incremental session, and the script ends with filler
cells, the views and the GDS.

We do not copy whole cones. Copying the fan-in cone of every register whose
function changed (the request registers of every tagged lane, the LFSR and
the APB read data among them) would add about 500 cells, close to the cap of
1% of B0's 59,784 instances (about 598), and would give the router many more
nets. The copy above takes only the logic between the bar and the changed
registers, and the register decode and read path of ``TABLE_CTRL``.

Targets and frozen items
------------------------

C0 has its own sign-off configuration with B0's limits, a frozen table against
B0's routed database and goals for the shares of added and moved instances.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - C0 target
   * - Limits
     - B0's: 1176 ps at SS with 5% OCV, 35 ps setup and 10 ps hold
       uncertainty, 120 ps data transition, the port budgets, 3% static IR
       drop, the training rate and the outline.
   * - Frozen against B0's routed database
     - Macros, pins, pin order and outline. Every clock-tree cell and its
       place, with the new flops joining leaves and listed as added sinks. No
       B0 cell moved except by legalization, and cells removed only inside the
       replaced logic.
   * - Instances added and moved
     - At most 1% of B0's instances added and at most 0.5% moved.
   * - Equivalence
     - The C0 netlist proved equal to the synthesized patched RTL, and the
       patched RTL proved equal to the C0 netlist.
   * - Clock tree
     - Insertion at most 350 ps and skew at most 80 ps over every sink at
       every corner, clock transition at most 80 ps.
   * - Scan
     - 16 chains within 10% of each other in length, and the shift
       simulation through every chain.
   * - Cells and reset
     - SLVT at most 28% of the cells, hold buffers under 10% of the cell
       area, and the four-state reset simulation.
   * - Testbench
     - The ten released runs, unchanged, and ``test=table_ctrl`` pass on the
       patched RTL and on the C0 netlist. Coverage and mutants meet the
       released bars on the patched RTL.
   * - Hand-off
     - Pin order and abstract equal to B0's.

Compact derivative
==================

The core's next floorplan wants the block in less area. The compact derivative,
``oder_btq_compact``, is a fifth sign-off level that puts C0's function into a
new die of about 78% of A0's area, at 68% starting utilization instead of 53%.
It is built from the released RTL with C0's patch, synthesized as C0 is, and
laid out from that netlist to GDS. The clocks, ports and pin sides are A0's,
and it is signed off at B0's limits, which carry the values from A0 silicon
correlation. It carries C0's function because it is the newest revision of the
850 MHz block, so software written for C0 finds ``TABLE_CTRL`` on it (design
review D2). A0, B0, the grade and C0 stay as released and keep building the
same databases.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Item
     - Compact derivative
     - A0
   * - Function
     - C0's: the ten released runs and ``test=table_ctrl`` on the patched RTL
       and on the synthesized and routed netlists, and the routed netlist
       proved equal to the patched RTL
     - the released RTL and its ten runs
   * - Outline
     - 68% starting utilization by the floorplan script's count, height over
       width 1.98 to 2.02, die at most 29,100 um2
     - 53%, 136.24 x 272.43 um, 37,116 um2
   * - Limits
     - B0's: 1176 ps at SS with 5% OCV, 35 ps setup and 10 ps hold
       uncertainty, 120 ps data transition, A0's port budgets
     - 35 and 5 ps uncertainty, 160 ps data transition
   * - Clock
     - insertion at most 350 ps and skew at most 80 ps over every sink at
       every corner, clock transition at most 80 ps
     - the same
   * - Scan, cells, supply
     - 16 chains within 10% in length; SLVT at most 28% of the cells, hold
       buffers under 10% of the cell area; static IR at most 3% a rail
     - the same
   * - Pins
     - A0's sides, ``pred_`` beside their tile, ``clk`` at the north-east
       corner, signals on M1 to M7
     - the same
   * - Power on the workload
     - recorded against A0's
     - 102.4 mW

Build
-----

``make compact-STAGE`` runs any stage or check for the derivative in
``build/flow_compact``. It synthesizes its own netlist with A0's script from a
copy of C0's patched RTL in which a few nets are kept for later metal-only
changes (section Spare cells in the compact derivative). That netlist is proved
against C0's patched RTL, so its sign-off configuration names C0's description
rather than a copy of it. Every layout stage runs A0's script
through ``flow/compact/stage.tcl``, which applies the derivative's settings
(``flow/compact/settings.tcl``) after A0's and reads B0's layout constraints
where A0's are read. The floorplan sizes the die from the netlist, as A0's
does. The derivative adds one step to global routing
(``flow/compact/groute_after.tcl``), described under Timing below.

.. list-table:: Settings that differ from A0's
   :header-rows: 1
   :widths: 30 18 18 34

   * - Setting
     - Derivative
     - A0
     - Reason
   * - Starting utilization
     - 0.68
     - 0.53
     - the target
   * - Queue channel
     - 24.16 um
     - 22.0 um
     - overflow at the east words' pin edge (below)
   * - SRAM clock buffer
     - BUFx12 (1.2 fF input)
     - BUFx12f (2.3 fF)
     - clock transition on a shared tree net (below)
   * - Repair after global routing
     - setup to 40 ps by threshold swap and sizing, transitions with a 10%
       margin, hold at the ends that then miss
     - none
     - setup and transitions on the routes (below)
   * - Threads a stage
     - 4
     - 8
     - two runs side by side, each repeatable

Outline
-------

For the netlist of run 017 the floorplan script counts 7,379.8 um2 of cells,
each flop at the area of the scan flop that replaces it, and 11,677.2 um2 of
macros. At 68% it sizes a core of 118.37 by 236.79 um in a die of 120.53 by
241.11 um, which is 29,061 um2, 2.000 to 1 and 78.3% of A0's die, at a starting
utilization of 67.99% by its own count. The core margins, macro keep-outs,
orientations and stacking gaps are A0's.

The table field keeps A0's arrangement. Two columns of tiles stand against the
west edge from the south, the base tile and T1 to T3 in the west column
(148.2 um with the gaps) and T4 to T7 in the east column (168.8 um). Four
banks of 16.72 um leave 51.5 um of the core's width for the two channels,
too little for a tapped strip east of the field, so the script widens each
lane channel from 22 to about 25.7 um and the field fills the core's width.
The queue tile stands flush with the north-west corner as at A0, 40.92 by
67.39 um with its 24.16 um channel. It fits only above the west column, whose
top is 21.2 um below it. Above the east column the core has 68.2 um of rows,
the north-east region.

Region budgets
--------------

Area outside the lanes sets the utilization, so each region's free area and
the density that it must take were measured on the first placements, before
any detailed route (``make compact-regions``, ``scripts/region_density.py``).
Free area is the area of the rows inside the region, after the keep-outs.

.. list-table:: Regions of run 017's chosen floorplan (step 7) after global placement and after detailed placement
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Region
     - Free (um2)
     - Cells placed (um2)
     - Density
     - Cells after repair (um2)
     - Density after repair
   * - Eight lane channels
     - 7,473.6
     - 4,033.9
     - 54.0%
     - 4,108.7
     - 55.0%
   * - Queue channel
     - 1,492.1
     - 822.5
     - 55.1%
     - 896.1
     - 60.1%
   * - North-east, over the east column
     - 3,965.0
     - 2,081.0
     - 52.5%
     - 2,081.1
     - 52.5%
   * - Gap over the west column
     - 1,112.7
     - 595.7
     - 53.5%
     - 598.9
     - 53.8%
   * - Beside the queue tile
     - 1,158.7
     - 608.3
     - 52.5%
     - 610.5
     - 52.7%
   * - All outside the lanes
     - 7,755.8
     - 4,134.5
     - 53.3%
     - 4,201.1
     - 54.2%

The plan had estimated 3,600 um2 in the lanes and 4,800 um2 outside them from
A0's channel densities. At the real netlist the lanes hold 4,034 um2 and the
rest 4,135 um2, and the free area outside the lanes is 7,756 um2 against the
7,600 estimated. The tagged lane channels take 46.5% to 56.1% and the base lane
56.5% at global placement, and up to 58.0% once their SRAM inputs have hold
buffers at 10 ps hold uncertainty, so the channels are not narrowed.

The north-east was the region where routing would close or fail. If
``btq_retire``, ``btq_train``, ``btq_csr``, ``btq_apb`` and the transport
registers all stood above the east column they would fill about 73% of it.
Timing-driven placement at a target density of 60% does not put them all
there. It keeps ``btq_train``, ``btq_csr`` and ``btq_apb`` near the pins and
the clock root, and places part of ``btq_retire`` and of the queue logic
beside the queue tile and in the gap over the west column, next to the queue
words whose read data the retire entries take. Every region outside the lanes
then lies between 52% and 55% after global placement, and the fullest is the
queue channel at 60% after repair, with the hold buffers of the queue words'
inputs. No fence is needed.

.. list-table:: Placed cell area of the main units by region after detailed placement (um2, run 017 step 7)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Region
     - ``btq_retire``
     - ``btq_train``
     - ``btq_mdq``
     - ``btq_csr``
     - ``btq_apb``
     - T7's lane
   * - North-east
     - 190
     - 252
     - 188
     - 124
     - 40
     - 199
   * - Beside the queue tile
     - 175
     - 79
     - 152
     -
     -
     -
   * - Gap over the west column
     - 20
     - 56
     - 1
     - 3
     -
     - 5
   * - Queue channel
     - 123
     - 29
     - 347
     -
     -
     -

Most cells of the flat netlist carry no unit name, so the table lists only the
registers and named cells of each unit. The rest follows them.

Queue channel
-------------

The first global routes of the derivative overflowed on M6 at the pin edge of
the east queue words, 3 to 4 tracks with A0's 22 um channel. The east words'
read data leave their pins westward into the channel and turn back east, over
the words on M6, to the retire entries beside the tile, because M2 and M4 are
blocked over the macros. A0's first route overflows at the same edge by 2
tracks. A channel of 24.16 um, 2.16 um wider and a whole number of the M3, M5
and site pitches so that the east words keep their place on every track, left
1 track, and the incremental route after the repair left no gcell over
capacity. A channel of 24.0 um moved the words off the M3 pitch and detailed
routing left 265 faults on M4 at their pins, and 26.32 um gained nothing more.
Mirroring the east words would face their pins to the retire logic but breaks
the tile's orientation rule and puts their write data across the words.

Pins
----

The pins follow A0's rules on the new outline. Because the tiles keep A0's
arrangement, every signal pin stands on A0's edge in A0's order along it, which
``make handoff`` checks (``scripts/compare_frozen_views.py --order-only``).

.. list-table:: Pin positions along their edge (um, from the south or the west)
   :header-rows: 1
   :widths: 30 14 28 28

   * - Pins
     - Edge
     - Derivative
     - A0
   * - ``pred_`` of each tile, ``pred_valid``, ``pred_rsp_valid``
     - west
     - 2.32 to 170.45, as at A0
     - 2.32 to 170.46
   * - ``md_``
     - west
     - 171.66 to 226.32
     - 202.96 to 257.62
   * - ``rdr_``
     - west
     - 226.51 to 238.86
     - 257.81 to 270.16
   * - ``ret_``
     - east
     - 219.85 to 236.84
     - 251.20 to 268.19
   * - Scan and test
     - north
     - 46.00 to 62.48
     - 53.05 to 69.58
   * - Resets, ``apb_clk``, ``apb_``
     - north
     - 69.66 to 111.12
     - 81.42 to 122.96
   * - ``clk``
     - north
     - 118.544 (1.98 um from the north-east corner)
     - 134.224

The ``md_`` and ``rdr_`` pins move down with the queue tile, the ``ret_`` pins
stay at the north end of the east edge, and the north edge is 15.7 um shorter.

Clock tree
----------

The tree is A0's: the tree builder from a BUFx24 root at the ``clk`` pin with a
40 ps skew bound, SLVT buffers, the SRAM clock pins taken off before the tree
is built and hung on it afterwards. The die is 31.3 um shorter and 15.7 um
narrower, so every sink is nearer the pin than at A0, whose tree took 301.7 ps
of the 350 ps insertion budget at SS (run 006).

In the shorter field the builder made one net that drives eleven leaf buffers
over the whole west column, and the SRAM hook-up put the buffers of seven SRAMs
on it. With A0's BUFx12f, whose input is 2.3 fF, that net's sinks saw 90 ps
against the 80 ps clock transition limit (step 1 of run 017). The derivative's
SRAM buffers are BUFx12, with half the input load and nearly the same drive.
BUFx8 cured the net too but drove the register files' 25 fF clock pins at
78.7 ps. Step 7 measured at most 265.3 ps of insertion, 41.3 ps of skew and
70.0 ps of clock transition at SS on the extracted layout.

Power grid
----------

The grid is A0's. The table field draws the same power in the same area, so
its density stays as it was, with M5 and M6 straps every 5.4 um for each net,
M7 every 10.8 um, and M8 and M9 every 10.8 um across the whole core. The north
region over the east column is smaller than A0's (68 um of rows against 100 um)
and holds the same logic, so we derived its load again. On the workload the
standard cells draw 9.7 mW of the 102.58 mW (run 018), about 1.1 mW for each
1,000 um2 of placed cells. The north-east holds 2,081 um2 of cells in about
4,040 um2, some 0.57 W/mm2, against about 1.6 W/mm2 for the SRAMs of the table
field alone, so A0's strap density there carries about a third of the load
that it carries over the field, and the worst drop stays at the queue words.
The
narrower die has eleven M9 straps of each net, and each is fed every 50 um
along its length, five points a strap, as at A0. Sign-off read 1.59% on VDD and
1.40% on VSS at 102.58 mW, both at queue word 1 as at A0 (run 018).

Scan
----

The scan swap and the stitching are A0's. The 10,757 flops form 16 chains of
672 or 673 flops, stitched by location after global placement. The spare flops
stay out of the chains (section Spare cells in the compact derivative).

Timing
------

The derivative starts from A0's setup margin with shorter field wires, but
denser logic, B0's 120 ps transition limit and 10 ps hold uncertainty. At
10 ps the hold repair after the trees puts hold buffers on the outputs of lane
queue entries that also start the lane's compare-and-merge paths, and the
routes then take up to 50 ps more of those paths. The step after global
routing therefore repairs setup on the global routes by threshold swap and
sizing, which moves no cell, then transitions with a 10% margin, since A0's
stages repair them on placement wires only and the first routed layout had a
repair buffer's net at 126 ps, and then hold at the ends that miss. In step 7
of run 017 this took the worst setup slack at global routing from 44.9 to
72.4 ps. Sign-off read +82.5 ps of setup at SS, on a retire pairing path, and
+15.4 ps of hold at FF (run 018).

Spare cells in the compact derivative
=====================================

None of the released bases can take a late change without new base layers.
C0 placed 357 new cells on B0 (run 013), so even its small function needed a
full mask set. The compact derivative is the revision that the core takes
next, so its base carries spare cells, and the first change after it is made
in metal and via layers alone (section Metal-only ECO E1). The spares sit in
no path, so the derivative's function, proofs and timing targets stay C0's.
Its layout is built and signed off again with them.

Clusters
--------

A cluster is one row of 14 cells, 5.56 um wide and 1.50 um2 in area. Every
cell is of the R flavour and at a size that the flow may use. The flop is
SDFHx1, the design's own scan flop, so a change can add a register of the
same kind as every other.

.. list-table:: One cluster
   :header-rows: 1
   :widths: 22 22 10 46

   * - Kind
     - Cell
     - Count
     - Instance names
   * - Inverter
     - ``INVx1``
     - 2
     - ``spare_cNNN_inv0``, ``spare_cNNN_inv1``
   * - Buffer
     - ``BUFx2``
     - 2
     - ``spare_cNNN_buf0``, ``spare_cNNN_buf1``
   * - NAND
     - ``NAND2x1``
     - 2
     - ``spare_cNNN_nand0``, ``spare_cNNN_nand1``
   * - NOR
     - ``NOR2x1``
     - 2
     - ``spare_cNNN_nor0``, ``spare_cNNN_nor1``
   * - AND-OR-invert
     - ``AOI22x1``
     - 1
     - ``spare_cNNN_aoi0``
   * - OR-AND-invert
     - ``OAI22x1``
     - 1
     - ``spare_cNNN_oai0``
   * - Exclusive OR
     - ``XOR2x1``
     - 1
     - ``spare_cNNN_xor0``
   * - Scan flop
     - ``SDFHx1``
     - 1
     - ``spare_cNNN_flop0``
   * - Tie cells
     - ``TIELOx1``, ``TIEHIx1``
     - 2
     - ``spare_cNNN_tielo``, ``spare_cNNN_tiehi``

NNN is the cluster's number. Every input of a spare gate is on the cluster's
tie-low net (``spare_cNNN_tie_lo``) and every output is open. The spare flop
has its clock, data, scan-in and scan-enable on the same net, so it loads no
clock net and sits in no chain. The tie-high net (``spare_cNNN_tie_hi``) has
no load until a change needs a constant 1.

Grid
----

The clusters stand on a staggered grid. Its rows are 12 um apart and its
points 13.86 um apart along a row, and every other row is offset by half a
step, so that three neighbouring points form an equilateral triangle. No point
of the plane is then more than 8.0 um from a grid point, against 8.5 um on a
square grid of 12 um, and the staggered grid has 13% fewer points for the same
area.

Each grid point takes a cluster on the free span of a row nearest to it,
within half a pitch. A span is free when it is clear of the macros and their
halos, of placement blockages, of the tap cells and of the area within 10 um
of the ``clk`` pin, where the clock root stands. A point with no free span
near it, over a macro for example, gets no cluster. The grid alone leaves
gaps where points fell on macros or clusters moved off their points, so the
script then samples every fourth row at 1 um steps outside the keep-outs. It
adds a cluster at the sampled point farthest from any cluster, again and
again, until every sampled point lies within 9 um of one. The spare report of
the scan stage lists each cluster with its place.

.. list-table:: Grids tried on the derivative
   :header-rows: 1
   :widths: 40 30 30

   * - Grid
     - Clusters
     - Spare area (um2)
   * - Staggered, rows 12 um apart (built)
     - 125, of which 106 on the grid and 19 added for reach
     - 187.72
   * - Square, 12 um
     - 147
     - 220.8
   * - Square, 13 um
     - 140, with more of them added for reach
     - 210.2

The staggered grid was chosen. Its 187.72 um2 is 2.1% of the derivative's
8,895 um2 of standard cells at run 018, and the farthest sampled row point is
8.96 um from a cluster.

The floorplan script sizes the die before the spares are added, so the
starting utilization by its count stays 68% of the logic. The spares add
about one point to the density of each region. The table gives the region
report at detailed placement (``make compact-regions``) beside the densities
after repair without spares from run 017.

.. list-table:: Spares and densities by region at detailed placement
   :header-rows: 1
   :widths: 30 14 16 20 20

   * - Region
     - Clusters
     - Spare area (um2)
     - Density with spares
     - Density without spares (run 017)
   * - Eight lane channels
     - 65
     - 97.6
     - 56.2%
     - 55.0%
   * - Queue channel
     - 12
     - 18.0
     - 61.3%
     - 60.1%
   * - North-east, over the east column
     - 27
     - 40.9
     - 53.9%
     - 52.5%
   * - Gap over the west column
     - 10
     - 15.0
     - 54.5%
     - 53.8%
   * - Beside the queue tile
     - 11
     - 16.1
     - 53.9%
     - 52.7%
   * - All outside the lanes
     - 60
     - 90.0
     - 55.4%
     - 54.2%

Placement and checks
--------------------

The clusters are placed after the scan swap and before global placement
(``flow/compact/scan_after.tcl``), with the status FIRM, so that placement
flows around them and never moves them. Every spare gate, every tie cell and
both tie nets of each cluster are marked do-not-touch, so no repair sizes,
buffers or moves them. The spare flops are not marked, because the clock tree
builder stops on a do-not-touch flop. They are fixed in place like the rest.

The scan stitch takes every scan flop into a chain and stops on one that no
clock reaches. The spare flops are therefore taken out of the database for the
stitch, with their places and nets noted, and put back unchanged once the
chains are written.

The project's own checks that count flops know the spares by their instance
names. The scan shift check expects every scan flop in a chain, and the
four-state reset simulation judges the control outputs only and would never
see a spare flop, so both count the spare flops apart. They fail unless every
unused spare flop has its clock, data, scan-in and scan-enable on tie nets
(``scripts/check_spares.py``). A flop that a metal-only change has used is
named to them and counts with the chains.

Insertion nets
--------------

A metal-only change can add logic only where the netlist has a net to cut
into. Synthesis folds small terms into their neighbours, which is why C0's
patch copied 311 cells for about 30 changed gates. The derivative therefore
synthesizes its own netlist with A0's script from a copy of C0's patched
sources in which the nets below carry a keep attribute
(``eco/compact_keep.patch``, applied by ``make compact-sources``). The
released RTL and C0's patch stay as they are, and the netlist is proved
against C0's patched RTL.

.. list-table:: Nets kept for E1
   :header-rows: 1
   :widths: 34 66

   * - Net
     - Use in E1
   * - ``u_train.sweep_due``
     - The software request is ORed into it.
   * - ``u_train.issue_block``
     - Kept, but not used: it stays high while no block is decoded, so the
       clear of the request takes the data of ``u_train.ev_trained`` instead
       (run 020).
   * - ``u_csr.mapped``, ``u_csr.writable``
     - The decode of ``AGE_CMD`` is ORed into each.
   * - ``u_csr.rsp_error``
     - Stops a failed access from setting the request.
   * - ``u_csr.read_value``, all 32 bits
     - Bits 0, 28 and 29 change.
   * - ``u_apb.start``
     - Marks the cycle in which an access is performed.
   * - ``core_rst_n``
     - Resets the request with the core.

In layout the six insertion nets (``sweep_due``, ``mapped``, ``writable`` and
read-data bits 0, 28 and 29) and ``rsp_error`` are marked do-not-touch at the
floorplan. Repair may size their drivers, but it may neither buffer them nor
fold them into their neighbours. Without the mark, repair removed the inverter
pair around ``rsp_error``. The other kept nets are only read, so a change takes
them from whichever buffered copy lies nearest.

Metal-only ECO E1
=================

Software on the core wants to age the predictor tables at a moment it chooses,
after a context switch for example, rather than only every ``AGING_PERIOD``
trained blocks. E1 adds one register for this and raises the revision. It is a
sixth sign-off level, ``oder_btq_compact_e1``, made in metal and via layers
alone on the routed database of the derivative with spares, at the
derivative's limits. The other levels keep their stage inputs.

Aging on request
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Register
     - E1
     - C0 and the derivative
   * - ``AGE_CMD`` (0x044), RW
     - Bit 0 ``AGE_NOW``. Every other bit reads 0 and ignores writes.
     - Unmapped, an access fails with ``apb_pslverr``.
   * - ``TABLE_CTRL`` (0x040)
     - ``REVISION`` 2
     - ``REVISION`` 1

A write of 1 to ``AGE_NOW`` requests one aging sweep, and a write of 0 does
nothing. The bit reads 1 until the sweep starts. ``btq_train`` samples
``AGE_NOW`` where it samples ``AGE_EN`` and the aging count, when a trained
block issues to the lanes. It does not sample it when a block is decoded,
because a decoded block can wait through a whole sweep (design review E1-A). A
trained block that issues with ``AGE_NOW`` set starts a sweep after it,
whatever ``AGE_EN`` and the count say, and the count restarts from zero as
after a periodic sweep. A block that is due for both starts one sweep.

``AGE_NOW`` clears in the cycle that its sweep starts, unless a write of 1
reaches the core domain in that same cycle. The write then wins and a further
sweep follows (design review E1-B). A write of 1 sets the bit in every case, so
a request written while a sweep runs is answered by the first trained block
that issues after it. With ``TRAIN_EN`` clear no block is trained, and the
request waits. A core reset clears ``AGE_NOW`` and an APB reset alone keeps
it, as for every core-domain register. ``SWEEPS`` and ``STATUS.SWEEP`` count
and show requested sweeps like periodic ones. The request sits in a register of
its own, so a read-modify-write of ``TABLE_CTRL`` never starts a sweep.
Oder-BTQ ports and registers gives the sampling point with a cycle example.

Each sweep stops training while its rows are issued. Requested sweeps come on
top of the periodic ones, and the goal of two trained blocks in three
(section Throughput) holds for the periodic sweeps alone. Oder-BTQ integration
notes tell software so.

RTL change and sources
----------------------

``btq_csr`` gets one flop for ``AGE_NOW`` beside its other writable registers,
the decode of word 0x011 in its mapped and writable sets, one read-data term
and ``REVISION`` 2. ``btq_train`` ORs ``AGE_NOW`` into its sweep-due term and
returns the clear, which is high when a trained block issues with a sweep due.
As for C0, the RTL, model and testbench changes are three patches in ``eco/``.
``make e1-sources`` copies C0's patched sources to ``build/e1_src`` and applies
E1's patches on top, and E1's description names that copy.

The ten released runs pass on E1 unchanged. The scoreboard models the
revision that it runs on, so ``test=table_ctrl`` checks ``REVISION`` and the
unmapped offsets of that revision. The new run ``test=age_cmd`` checks the
following against the scoreboard:

- the reset value, writes of 0 and of every bit but ``AGE_NOW``, and the
  offsets around 0x044 (0x03C, 0x040, 0x048 to 0x054, and 0x064, 0x0C4,
  0x144, 0x444 and 0x844, which differ in one address bit),
- a request written while the core is idle, still pending 1,000 cycles later,
- a sweep after the next trained block with ``AGE_EN`` set and with it clear,
  ``AGE_CMD`` reading 0 once the sweep has started, and no further sweep,
- a request with ``TRAIN_EN`` clear, which waits until training is on again,
- the aging count restarting after a requested sweep, so that the periodic
  sweep comes a full period later,
- a request written during that periodic sweep while block N+1 waits decoded,
  with N+2 allocating into an entry that only the requested sweep after N+1
  brings to a useful field of 0,
- a block due for both, which starts one sweep,
- a write of 1 in the cycle that a sweep starts, found by moving a block's
  closing record against an APB access at a fixed phase of the two clocks,
  and the same write a cycle earlier,
- an APB reset alone, which keeps the request, and a core reset alone, which
  clears it.

``make e1-bench`` runs the twelve runs on E1's sources. ``make e1-bench-bad``
runs ``test=age_cmd`` on C0's RTL and on every wrong variant of E1's RTL in
``tests/cases``, among them the request sampled at decode and the clear
winning over a write, and each must fail on the run's own verdict.

Insertion points and gates
--------------------------

The spares cannot absorb copied logic. C0's method copied 311 cells where
about 30 gates changed, and the north-east holds 27 clusters. E1 is therefore
made at single insertion points, each one kept net of the derivative's netlist
(section Spare cells in the compact derivative). The loads of each insertion
net move to a new gate, and that gate reads the old net. No gate of the
derivative is replaced, and none is left without a load.

The change is written as 38 gates of the spare types and the spare flop
(``eco/e1_gates.txt``). The address decode reads bits 11 to 2 from the APB
side's held address registers. The scan flops keep only the complement, on
QN, so the decode takes every bit inverted and is built around that.

Synthesis may give a kept net any value where none of its loads reads it, so
a gate replaces a value only where E1's function decides it. Bit 0 of the read
data is a choice between ``AGE_NOW`` and the old bit, since the old bit at the
unmapped word 0x011 is free, and the trained block that issues comes from the
data pin of ``u_train.ev_trained``, whose register holds exactly that, since
the kept ``issue_block`` stays high while no block is decoded (run 020).

.. list-table:: E1's gates
   :header-rows: 1
   :widths: 22 7 7 7 7 7 43

   * - Logic
     - NAND2
     - NOR2
     - INV
     - BUF
     - AOI22
     - Function
   * - Word 0x010 or 0x011
     - 5
     - 3
     - 1
     -
     -
     - Address bits 11 to 7 and 5 to 3 low, bit 6 high.
   * - ``AGE_CMD`` and ``TABLE_CTRL``
     - 1
     - 1
     - 1
     - 2
     -
     - The word pair with address bit 2 high, and with it low. Bit 2 and the
       ``AGE_CMD`` decode each drive their loads through a spare buffer.
   * - Mapped and writable
     -
     - 2
     - 2
     -
     -
     - Each old net ORed with the ``AGE_CMD`` decode.
   * - Read data
     -
     - 2
     - 6
     -
     - 1
     - Bit 0 is ``AGE_NOW`` when ``AGE_CMD`` is read and the old bit
       otherwise. Bit 28 is forced low and bit 29 high when ``TABLE_CTRL`` is
       read, so ``REVISION`` reads 2.
   * - Sweep due
     -
     - 1
     - 1
     -
     -
     - The old term ORed with ``AGE_NOW``.
   * - Next ``AGE_NOW``
     - 5
     - 2
     - 2
     -
     -
     - ``core_rst_n & (write1 | (AGE_NOW & !trained))``, where write1 is a
       write of 1 to ``AGE_CMD`` without error in the cycle the access is
       performed and trained is the data of ``u_train.ev_trained``.
   * - Total
     - 11
     - 11
     - 13
     - 2
     - 1
     -

The two buffers and the second inverter that gives the read its own copy of
``AGE_NOW`` are the timing repair of run 022: without them the decode, bit 2's
register and the shared inverter drove their loads at up to 154 ps against the
120 ps limit.

``scripts/eco_spares.py`` binds each gate to the free spare of its type
nearest to the mean place of its neighbours. These are the drivers of its
inputs and the loads of its output, E1's own gates included once they are
bound. Four rounds are made, each from the places of the round before, so that
a chain of new gates settles together. A gate that reads a kept net takes the
buffered copy whose driver is nearest. The binding report lists each gate
with its spare, its distance from the mean place and the spares of its type
within 9 um, and then the spares used and left by type and the clusters used.

The spare flop holds ``AGE_NOW``. Its clock joins the ungated ``clk`` tree at
the leaf driver nearest to it, which is a buffer whose output clocks flops
with no clock gate between it and the ``clk`` pin. It never joins a gated
leaf, since a leaf gated by ``pop`` would miss a write while the core is idle
and the synchronous clear during reset (design review E1-D). The clock check
lists the flop as an added sink. Its data come from the APB side's held
registers, like those of every other ``btq_csr`` register, so the crossing
bound of section Clocks, crossings, gating and scan covers it. The flop is
stitched by metal into the shortest scan chain (672 flops), between the two
consecutive ``clk`` flops of that chain where it adds the least wire, and
never right after a synchronizer's first stage.

Routing
-------

``flow/e1/eco.tcl`` opens the derivative's routed database and locks every
cell, fill and spares included. It applies the edit, removes the wires of
every net whose pins changed and routes those nets again in an incremental
session, with the fill left in place. Each cell then gets its placement status
back, and the script writes the views and reports timing on the extracted
layout. Timing is repaired only by binding other spares, by spare buffers and
by routing, never by sizing or new cells.

Before the derivative's base was final, ``make e1-dry-run`` bound E1 on the
derivative's placed database, with the flop on the ``clk`` net itself because
no tree was built yet. It applied the edit in a scratch session and proved the
result against E1's RTL. A folded insertion net or a missing spare type could
then still be fixed in the base. The dry run is recorded in run 020.

Targets
-------

``make e1`` builds E1 to GDS in ``build/flow_e1``, ``make e1-checks`` runs its
own checks and ``make signoff-e1`` its sign-off in both modes. The metal-only
comparison (``make e1-metal-only``) reads both DEF files and the XOR of both
GDS files.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - E1 target
   * - Limits
     - The derivative's, which are B0's with the derivative's outline goals.
   * - Metal only, against the derivative's routed database
     - No instance added, removed, moved, resized or turned, fill and spares
       included. Every GDS layer below M1 equal by XOR. Pins, abstract and
       outline equal. The changed metal and via layers listed, which gives
       the mask count of the change.
   * - Function
     - The twelve runs pass on the patched RTL and on the routed E1 netlist,
       and the routed netlist is proved equal to E1's patched RTL.
   * - Scan
     - 16 chains within 10% of each other in length, and the shift simulation
       through every chain.
   * - Clock tree
     - Insertion at most 350 ps and skew at most 80 ps over every sink at
       every corner, clock transition at most 80 ps.
   * - Spares
     - Every E1 gate is a spare. The spares used are listed by type and
       region, and so are those left.
   * - Hand-off
     - Pins and abstract equal to the derivative's.

Gated SRAM clocks in the derivative's next base
===============================================

The derivative draws 102.51 mW on the workload (run 021), and 92.86 mW of it
is in the 20 SRAM macros. The kit's views charge 1.345 pJ at every rising and
every falling edge of a macro clock pin, whether or not the macro is enabled,
so each of the 24 macro clock pins draws 2.29 mW at 850 MHz. The next
full-layer base of the derivative, ``oder_btq_compact_lp``, stops each macro
clock in the cycles where its macro neither reads nor writes. It is the
seventh sign-off level, and the core takes it after E1.

Power of the derivative
-----------------------

The derivative's sign-off power splits as follows (run 024, from run 021's
sign-off report).

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Group
     - mW
   * - Macros, stated power of the limits (2.0 mW a 256x64 macro, 1.2 mW a
       128x64 one)
     - 35.20
   * - Macros, internal power of the 24 clock pins
     - 54.90
   * - Macros, other internal power, switching and leakage
     - 2.76
   * - Clock network (tree, 20 SRAM clock buffers, 144 clock gates)
     - 2.85
   * - Sequential
     - 4.53
   * - Combinational
     - 2.28
   * - Total
     - 102.51

The stated macro power and the macro leakage do not move with the design. The
standard cells draw under 10 mW with the clock tree, so the clock pins are the
one large item that the design controls. A count of enabled edges on E1's RTL
(``make macro-duty``, ``test=workload``, 20,169 cycles) gives the duty of each
pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - Enable
     - Duty on the workload
   * - 14 tagged banks, ``clk``
     - ``ce_in``
     - 43.5% to 54.3%, 47.7% on average
   * - 2 base banks, ``clk``
     - ``ce_in``
     - 49.2% and 38.8%
   * - 4 queue words, ``wclk``
     - ``wen_in``
     - 66.0%
   * - 4 queue words, ``rclk``
     - ``ren_in``
     - 64.2%

At these duties the clock pins draw 29.2 mW, so gating removes 25.7 mW and
the block should come to about 77 mW. The 1,910 registers that are clocked in
every cycle (about 1.3 mW of possible saving) and the clock tree are left as
they are, since the power goal needs neither. Run 024 gives the whole study.

The level
---------

The level's function is E1's, with E1's change in the RTL rather than in
metal, so software sees E1's registers and ``REVISION`` stays 2. Its sources
are E1's patched sources with one more patch, ``eco/lp_rtl.patch``, which
``make lp-sources`` applies to a copy in ``build/lp_src``. It is synthesized
with A0's script, without kept nets, and laid out in the derivative's die
(120.53 by 241.11 um) with the derivative's pins, pin order, macro places and
spare-cell grid and mix. It is signed off at the derivative's limits with one
more goal: power on the workload at most 85 mW.

Each layout stage runs the derivative's stage through ``flow/lp/stage.tcl``,
which adds the level's settings (``flow/lp/settings.tcl``) after the
derivative's, gives the floorplan the derivative's die and core instead of an
outline sized from the level's cells (which would be 0.05 um wider), and runs
the level's own steps. The derivative's kept-net list names E1's insertion
nets, which a netlist synthesized without keep attributes does not have, so the
level's list is empty (design review P3). A later metal-only change on this
base gets its own dry run. The released levels keep their stage inputs.

Gates and enables
-----------------

Each macro clock pin gets its own ``btq_clock_gate`` inside its SRAM wrapper,
so clock gates still appear only inside wrappers. The gate's enable is the net
that already drives the pin's enable, and the macro's enable pin stays on the
same net.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Wrapper
     - Gate
     - Enable
   * - ``btq_sram_tagged``, ``btq_sram_base``
     - ``u_clock_gate``
     - ``chip_enable`` (to ``ce_in``)
   * - ``btq_sram_queue``, write port
     - ``u_write_gate``
     - ``write_enable`` (to ``wen_in``)
   * - ``btq_sram_queue``, read port
     - ``u_read_gate``
     - ``read_enable`` (to ``ren_in``)

The enables are computed from registers in the cycle before the edge, as
every macro enable already is, and the gate's latch holds the enable while
the clock is high. The gated clock therefore has a rising edge in exactly the
cycles where the macro reads or writes. A macro whose clock does not pulse
keeps its word and its read data, as it does with its enable low, so the
function is E1's. The test enable is ``scan_en``, as for every other gate, so
in ``shift`` the macros are clocked in every cycle as before.

Each wrapper also holds a pair of assertions (design review P2): with
``scan_en`` low, a falling edge of ``clk`` after which the enable is high must
be followed by a pulse of the gated clock in the next cycle, and one after
which the enable is low must not. The enables change only after rising edges,
so the value at a falling edge is the one that the next rising edge takes. The
assertions sit in the RTL because the testbench may not reach inside the design
and E1's bench already has the twelve runs that the sign-off bench allows. The
routed netlist carries the property through its proof against this RTL.
``make lp-bench-bad`` shows the twelve runs failing on a gating assertion with
the tagged banks' gate enable a cycle late, and with the base banks' gate
enable tied high, which leaves the function intact.

Clock hook-up
-------------

A gate that drove its macro pin itself would fail. The x1 gate is not sized by
repair, and into the 25 fF pin it gives about 190 ps of delay and 360 ps of
transition at SS, against the 80 ps clock transition limit and 80 ps of skew.
Each pin therefore keeps the derivative's clock buffer (``BUFx12``, the
``clock_sram_cell`` setting) with its gate in front: tree net, gate, buffer,
macro pin. The gated net drives only the buffer (design review P1).

After the spare cells and before the first global placement,
``flow/lp/scan_after.tcl`` inserts the buffer between each gate and its pin
and places both on the pin's side of the macro, the buffer 2 um from the
macro's edge at the pin's height and the gate just beyond it in the same row.
Both are fixed and marked do-not-touch, as are the gated net and the pin's net.
A bank's gate and buffer thus sit in its lane channel, and the two pairs of a
queue word in the queue channel, in two adjacent rows.

The released clock-tree stage takes every macro clock pin off its net, builds
the trees, and hangs each pin on a buffer of its own fed from the tree net
behind it. Behind a gate that net is the gate's output, so that stage would
find no tree. At the level's clock tree, ``flow/lp/cts_open.tcl`` takes the
gates off their clock net and the pins off their buffers before the stage
runs, so the tree builder sees neither and the stage's own hook-up has nothing
to do. Once the stage has ended, ``flow/lp/cts_after.tcl`` puts the pins back
on their buffers and feeds each gate from the tree net, within 35 um of it,
whose arrival plus 70 ps for gate and buffer (``lp_gate_delay``) and 0.5 ps/um
of wire comes closest to the SRAM target, the registers' median arrival less
10 ps, among the nets that keep every one of their input pins within 80 ps of
slew at SS with the gate on them (``lp_gate_tap_slew``). That slew is estimated
from placement with the clock wires on M6 and M5, which on the 25 fed nets of
the next base and the wide derivative in run 030 lay between 1% below and 35%
above the extracted slew, and each fed net is measured again once every gate is
in. The clock check judges the extracted slew after routing. In run 032 every
gate took a net within 19.7 ps of the target, and the level's largest clock
transition at SS is 64.4 ps.

The enable paths start at lane and queue registers and stay inside their
channel. They lose the gate and buffer delay to the earlier clock at the gate,
and are read as a class of their own at placement and global routing, beside
hold at FF into the SRAM inputs (``make lp-path-classes``).

Targets
-------

``make lp-gds`` builds the level to GDS in ``build/flow_lp``,
``make lp-final-checks`` runs its own checks and ``make signoff-lp`` its
sign-off in both modes. ``make power-groups-lp`` reports its power by group
against the derivative's, with each gated pin's activity in the sign-off run
against the RTL duty.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Target
   * - Limits
     - The derivative's, which are B0's with the derivative's outline goals,
       and power on the workload at most 85 mW.
   * - Function
     - The twelve runs pass on the level's RTL with the gating assertions, and
       on its synthesized and routed netlists. The routed netlist is proved
       equal to the level's RTL.
   * - Die, pins, spares
     - The derivative's die and pin order. Spares about 2% of cell area on the
       derivative's grid and mix.
   * - Clock tree
     - Insertion at most 350 ps and skew at most 80 ps over every sink, the 24
       macro clock pins behind their gates and buffers included, at every
       corner. Clock transition at most 80 ps.
   * - Scan
     - 16 chains within 10% of each other in length, and the shift simulation
       through every chain.
   * - Other
     - SLVT at most 28% of cells, hold buffers under 10% of cell area, static
       IR drop at most 3% per rail, four-state reset simulation, DRC and LVS
       as at A0.
   * - Power
     - At most 85 mW on the workload, by group against the derivative's.
   * - Hand-off
     - Pin order and abstract equal to the derivative's.

Wide derivative
===============

The next core turns the block's slot a quarter turn. The block sits below the
fetch unit, so the front end meets it along a long south edge, the ROB along
the long north edge, and the core's APB and scan along the short west edge.
The slot keeps the derivative's area. ``oder_btq_wide`` is the eighth sign-off
level: the next base's function and netlist (E1's function, ``REVISION`` 2,
the 24 gated SRAM clocks) in an outline twice as wide as tall. It is a
physical derivative only. Its sources are the next base's patched sources, and
its netlist is the next base's synthesis, which ``make wide-netlist`` checks
byte for byte rather than assumes.

The layout cannot simply be turned. Rows run east-west, and the macros stand
only in R0 or MY because their pins lie on one vertical edge on M4. The tiles
therefore keep their shape (bank 0 MY, a lane channel, bank 1 R0, 59.1 um wide
and 42 um tall, the base tile 21.6 um tall), and the field is arranged again
for a wide, short core.

Outline
-------

The core is 4426 sites by 438 rows (239.004 by 118.26 um) inside 1.08 um
margins on every side, so the die is 241.164 by 120.42 um. That is 29,041 um2
against the limit of 29,100 um2, with a width over height of 2.003 (limit 1.98
to 2.02). A 439th row would give 29,106 um2. The floorplan count (flops at
scan-flop area) puts 7,399 um2 of cells and 11,677 um2 of macros in the core,
a starting utilization of 67.5% against the derivative's 68%.

The portrait outline's 2.16 um south and north margins would leave the north
strip 32 um tall and about 68% full, so the margins are 1.08 um on every side
(design review W2). The macro rows start on the M4 pitch at 1.104 um.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 36 18 32

   * - Edge
     - Pins
     - Layers
     - Placement
   * - South
     - 940: ``pred_`` of each table, ``pred_base_``, ``md_``, ``rdr_``,
       ``pred_valid``, ``pred_rsp_valid``
     - M5, M7 alternating
     - 0.096 um apart at least, ``pred_`` pins below the lane channel of
       their table, the outputs of ``md_`` and ``rdr_`` below the first
       table's lane channel and their inputs below the banks on either side,
       the two valid pins at the middle
   * - North
     - 36: ``ret_`` and ``clk``
     - M5, M7 alternating, ``clk`` on M7
     - 0.5 um apart, centred on the strip between the queue column and the
       base tile (``clk`` at x = 119.38 um)
   * - West
     - 118: APB, ``rst_n``, ``apb_rst_n``, scan and test
     - M4, M6 alternating, M6 alone beside a macro flush with the edge
     - 0.5 um apart, the APB group and both resets at the north end beside
       ``btq_apb``, scan and test around one third of the height
   * - East
     - none
     -
     -

Below the queue column, 355 ``md_`` and ``rdr_`` pins and the first table's
73 share 59.2 um, so the south edge takes 0.096 um (0.192 um between pins of
one layer). The outputs stand below a lane channel, where their buffers are
placed. With the first table's pins spread over the whole column, the outer
ones lay 10 um from their buffers along the south margin, and the weakest
output buffers drove them at 130 ps against the 120 ps limit (run 027).

Within each group the pins stand in bit order. Pins may stand below a macro,
since the macros block only the layers up to M4. ``flow/wide/pins.tcl`` writes
them from the port names and the macro places, and the hand-off's pin order
lists them.

Macro arrangement
-----------------

With the derivative's 25.704 um lane channels a tile is 59.17 um wide, so four
tiles fill the core's width and two rows fill 84.2 um of its height, leaving a
north strip of about 34 um.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Row
     - y (um)
     - Contents, west to east
   * - South
     - 1.104
     - Tables 1 to 4, each bank 0 abutting the bank 1 to its west
   * - North
     - 43.296
     - The queue column (words 0 and 1 MY at 1.08 um, words 2 and 3 R0 at
       51.784 um, its channel 42.304 um), then tables 5 to 7 above tables 2
       to 4
   * - Base
     - 85.488
     - The base tile on table 7, bank 0 at 178.632 um and bank 1 at 221.08 um

The tile columns' bank 0 macros stand at 1.08, 60.248, 119.432 and
178.616 um and their bank 1 macros at 43.528, 102.712, 161.896 and 221.08 um.
The channels of a column run straight through both rows, and each carries two
lanes and the ``pred_`` wires of the upper table. The queue words reach from
43.296 to 110.688 um, into the strip. The ``md_`` and ``rdr_`` wires reach the
queue channel from the south edge over table 1 on M5 and M7.

The north strip east of the queue column holds ``btq_retire``, ``btq_train``,
``btq_csr`` and the request transport registers, with the base tile at its
east end. ``btq_apb`` stands in the rows above the queue column, beside its
pins. ``flow/wide/macros.tcl`` places the macros from their masters and
instance names.

Track phase
-----------

A queue channel of 24.0 um moved the derivative's east queue words off their
M3 phase and left 265 detailed-routing faults at their pins (run 017). Every
channel width therefore differs from the derivative's by whole steps of
0.432 um, the least common multiple of the M3, M5 and site pitches, and the
west core margin stays 1.08 um (design review W3). The queue channel is the
derivative's 24.16 um plus 42 steps. Bank 1 macros stand where an M5 track
passes just outside their pin edge, as at A0.

Each macro's x position modulo 0.432 um must then be one that the derivative's
passing floorplan used for the same master and orientation.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Master
     - Orientation
     - Phase (um)
   * - ``fakeram_256x64``
     - MY
     - 0.216 or 0.200
   * - ``fakeram_256x64``
     - R0
     - 0.328
   * - ``fakeram7_128x64``
     - MY
     - 0.216
   * - ``fakeram7_128x64``
     - R0
     - 0.328
   * - ``fakeregfile_128x64``
     - MY
     - 0.216
   * - ``fakeregfile_128x64``
     - R0
     - 0.376

The base tile's bank 0 therefore stands 16 nm east of table 7's, at
178.632 um, which keeps the derivative's base channel of 25.728 um. The
level's floorplan check holds every macro to this table.

Clock
-----

The clock pin is on the north edge at the middle of the strip, above the
training logic, and the tree builder places the root buffer beside it. The
farthest sinks, in the south corners, are about 280 um of wire from the root
against about 330 um in the derivative. The 24 macro clock pins keep the next
base's hook-up (tree net, gate, buffer, macro pin), with gate and buffer fixed
beside the pin and the tap chosen by arrival.

Power grid
----------

M1 to M8 keep the derivative's pitches. The M9 straps, which are the supply
pins, run north-south, so the wide die has 22 of each rail (VDD from 5.68 um,
VSS from 3.08 um, every 10.8 um), each 118.3 um long. The core's grid feeds
each strap every 50 um along its length, at 11, 61 and 111 um, as the
sign-off description states.

Spares and kept nets
--------------------

The derivative's cluster mix and grid pitch (12 um) are laid again over the
new rows, and clusters are added where a point of a row is more than 9 um from
one. The kept-net list is empty, as in the next base.

Stages
------

The level runs the next base's stages, with every step that they add (gates
and buffers placed beside the macro clock pins, the gates taken off the clock
during the tree build and hung on tapped nets after it, port buffers put back
after repair, the spare cells, the spare-flop checks). This keeps the proof
against the next base's RTL and the power goal (design review W1).

``flow/wide/stage.tcl`` reads the level's settings (``flow/wide/settings.tcl``)
and runs the next base's runner. The settings name a step for each stage that
the outline changes (``wide_steps``). One stage differs:
``flow/wide/floorplan.tcl`` sets the die and core, places the macros
(``flow/wide/macros.tcl``) and the pins (``flow/wide/pins.tcl``), cuts the
rows round the macro halos and ends with the derivative's kept-net step. The
macro lookup, the track and pin procedures and the keep-outs are A0's
in ``flow/floorplan_procs.tcl``, which both floorplans source.

The next base's port-buffer step sizes each port buffer for its wire, since
no later repair touches a port buffer. A buffer whose net spans more than
80 um (``port_buffer_reach``) becomes a ``BUFx12f``. In the next base no port
net is that long. In this outline the buffer of ``test_mode`` drives loads in
the queue channel and in the north strip over 151 um, and as a ``BUFx2`` it
gave 243 ps of transition at SS (run 027).

The power grid, the spare grid and the clock root need no step of their own,
since those stages find the core, the rows and the clock pin by query.

The next base's runner hands the floorplan its own die and core through
``lp_die_area`` and ``lp_core_area``, so the floorplan step sets these two from
the level's settings. The level adds no execution trace and renames no command,
and the released stage scripts gain no hook. The released scripts changed in
two ways with this level, and every released final DEF stays byte for byte as
it was. The next base's port-buffer step tells a buffer by its Liberty
function instead of its name and sizes long port nets, and A0's floorplan
procedures moved into one file that the wide floorplan shares.

Targets
-------

``make wide-gds`` builds the level to GDS in ``build/flow_wide``,
``make wide-final-checks`` runs its own checks and ``make signoff-wide`` its
sign-off in both modes.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Target
   * - Limits
     - The next base's, with the outline turned: width over height 1.98 to
       2.02, die at most 29,100 um2, power on the workload at most 85 mW.
   * - Function
     - The next base's. The twelve runs pass on the level's synthesized and
       routed netlists, the routed netlist is proved equal to the next base's
       RTL, and the netlist equals the next base's synthesis.
   * - Pins
     - As in the table above.
   * - Regions
     - Free area and density of each region at placement and after repair,
       against the derivative's, and the congestion map and overflow of the
       first global route before detailed routing.
   * - Clock tree
     - Insertion at most 350 ps and skew at most 80 ps over every sink, the 24
       gated macro pins included, at every corner. Clock transition at most
       80 ps.
   * - Scan
     - 16 chains within 10% of each other in length, spare flops counted
       apart, and the shift simulation through every chain.
   * - Spares
     - About 2% of cell area on the derivative's mix and pitch, farthest row
       point about 9 um.
   * - Other
     - SLVT at most 28% of cells, hold buffers under 10% of cell area, static
       IR drop at most 3% per rail, four-state reset simulation, DRC and LVS
       as at A0.
   * - Power
     - At most 85 mW on the workload, by group against the next base's
       76.72 mW.
