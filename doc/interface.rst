=============================
Oder-BTQ ports and registers
=============================

Oder-BTQ meets the front end on its west edge (metadata write, prediction and
redirect), the ROB on its east edge (retire) and the core's APB on its north
edge. Everything except the APB and the reset pins is synchronous to ``clk``.
T stands for ``NUM_TABLES`` (5 to 7, and 7 as built), and widths are given
for any T with the value for 7 in parentheses. Every port is a scalar or a
packed vector. Cycle t means the ``clk`` cycle that ends with the rising edge
at which a transfer is sampled. How the block works inside, and the rules by
which training changes the tables, are in Oder-BTQ specification.

Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 12 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1176 ps (1000 ps in the 1.0 GHz grade).
   * - ``rst_n``
     - in
     - 1
     - none
     - Core-domain reset, active low, synchronized inside. Held low for at
       least three ``clk`` cycles.
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``. It may stop while no access
       is in flight.
   * - ``apb_rst_n``
     - in
     - 1
     - none
     - APB-domain reset, active low, synchronized inside. Held low for at
       least three ``apb_clk`` cycles (30 ns).
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable. 0 in functional mode.
   * - ``test_mode``
     - in
     - 1
     - none
     - Static in test. Resets bypass their synchronizers when high.
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - Scan chain inputs, one per chain.
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - Scan chain outputs, one per chain. Low in the RTL before stitching.

Metadata write
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 12 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``md_valid``
     - in
     - 1
     - ``clk``
     - A block's metadata is offered.
   * - ``md_ready``
     - out
     - 1
     - ``clk``
     - The queue takes a write in this cycle.
   * - ``md_id``
     - out
     - 8
     - ``clk``
     - ID that a write accepted in this cycle receives, {phase, index[6:0]}.
   * - ``md_pc``
     - in
     - 43
     - ``clk``
     - Block PC bits 47 to 5. Vector bit 0 is PC bit 5.
   * - ``md_mask``
     - in
     - 16
     - ``clk``
     - Branch-slot mask from prediction, bit s for halfword slot s.
   * - ``md_hist``
     - in
     - 12
     - ``clk``
     - History pointer, returned by a redirect.
   * - ``md_group``
     - in
     - 40
     - ``clk``
     - Four slot groups, group g at [10g+9:10g].
   * - ``md_idx``
     - in
     - 9T (63)
     - ``clk``
     - Row index of table t at [9(t-1)+8 : 9(t-1)].
   * - ``md_tag``
     - in
     - 11T (77)
     - ``clk``
     - Tag of table t at [11(t-1)+10 : 11(t-1)].
   * - ``md_uzero``
     - in
     - 4T (28)
     - ``clk``
     - Bit 4(t-1)+g is set when table t's entry for group g had a useful
       field of 0 at prediction.

Prediction
----------

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 12 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``pred_valid``
     - in
     - 1
     - ``clk``
     - Prediction read of one row in every table.
   * - ``pred_idx``
     - in
     - 9T (63)
     - ``clk``
     - Index of table t at [9(t-1)+8 : 9(t-1)], bank in bit 8 and row in
       bits 7 to 0.
   * - ``pred_base_idx``
     - in
     - 8
     - ``clk``
     - Base index {bank, row} = {PC bit 6, PC bits 13 to 7}.
   * - ``pred_rsp_valid``
     - out
     - 1
     - ``clk``
     - Rows are valid, three cycles after ``pred_valid``.
   * - ``pred_row``
     - out
     - 64T (448)
     - ``clk``
     - Row of table t at [64(t-1)+63 : 64(t-1)].
   * - ``pred_base_row``
     - out
     - 64
     - ``clk``
     - The whole base row, both halves.

Redirect
--------

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 12 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rdr_valid``
     - in
     - 1
     - ``clk``
     - Redirect at the block named by ``rdr_id``.
   * - ``rdr_id``
     - in
     - 8
     - ``clk``
     - ID of the redirecting block.
   * - ``rdr_rsp_valid``
     - out
     - 1
     - ``clk``
     - Read-back response, three cycles after a live or released redirect.
   * - ``rdr_rsp_live``
     - out
     - 1
     - ``clk``
     - 1 when the named entry was live, 0 when it was released.
   * - ``rdr_rsp_pc``
     - out
     - 43
     - ``clk``
     - PC bits 47 to 5 of the named entry (0 when not live).
   * - ``rdr_rsp_hist``
     - out
     - 12
     - ``clk``
     - History pointer of the named entry (0 when not live).

Retire
------

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 12 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ret_valid``
     - in
     - 2
     - ``clk``
     - Record 0 and record 1 are present. Record 1 is younger, and
       ``ret_valid[1]`` is only set with ``ret_valid[0]``.
   * - ``ret_ready``
     - out
     - 1
     - ``clk``
     - The present records transfer in this cycle.
   * - ``ret_id``
     - in
     - 16
     - ``clk``
     - ID of record r at [8r+7:8r].
   * - ``ret_slot``
     - in
     - 8
     - ``clk``
     - Halfword slot of record r at [4r+3:4r].
   * - ``ret_branch``
     - in
     - 2
     - ``clk``
     - Record r reports a retired branch in its slot.
   * - ``ret_taken``
     - in
     - 2
     - ``clk``
     - Outcome of that branch.
   * - ``ret_mispredict``
     - in
     - 2
     - ``clk``
     - That branch was mispredicted.
   * - ``ret_end``
     - in
     - 2
     - ``clk``
     - Record r closes its block.

The ROB's path into the block and its path out of it share one budget of
650 ps of the ``clk`` cycle, counted from the mean clock arrival at the
registers. The retire inputs may arrive up to 650 ps after the edge, and the
ROB's logic may take up to 650 ps after ``ret_ready`` leaves the block. The
block must therefore drive ``ret_ready`` within 491 ps (1176 - 650 - 35 ps
of uncertainty), which is its output budget on this interface. ``ret_ready``
comes straight from a register. The 1.0 GHz grade keeps the 650 ps in
picoseconds, since the ROB's wires to these pins are no shorter in the faster
bin, so there the block takes 315 ps (1000 - 650 - 35) for a retire input and
for ``ret_ready``, and likewise 435 ps for a fetch input and 495 ps for a fetch
output.

APB
---

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 12 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``apb_psel``
     - in
     - 1
     - ``apb_clk``
     - Slave select.
   * - ``apb_penable``
     - in
     - 1
     - ``apb_clk``
     - Access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - 1 for a write.
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - Byte address. Bits 1 and 0 are zero and ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - Read data, valid with ``apb_pready``.
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - The access completes in this cycle.
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - The access failed and had no effect. Valid with ``apb_pready``.

Field encodings
===============

A slot group g covers slots 4g to 4g+3. Its 10-bit field in ``md_group`` is
{provider[2:0], alternate[2:0], counter[2:0], alternate direction}. Provider
and alternate are 0 for the base table and t for tagged table t, and never
exceed T. The counter is the provider's counter at prediction, the signed
3-bit value for a tagged provider and {0, counter[1:0]} for the base table.
The alternate direction is the alternate's prediction, 1 for taken.

A ``pred_row`` slice is the 64-bit bank row unchanged. Entry k (0 to 3) is at
[16k+15:16k] as {tag[10:0], counter[2:0], useful[1:0]}, the counter signed
from -4 to +3 and predicting taken at 0 or more. ``pred_base_row`` holds the
counter of half h and slot s at [32h+2s+1 : 32h+2s], predicting taken at 2 or
more. Fetch forms ``pred_base_idx`` from the block PC as bank = PC bit 6 and
row = PC bits 13 to 7, and selects the half with PC bit 5. Training derives
the same index and half from ``md_pc``, so both always agree. For example the
block at PC 0x0040_1234_A6E0 uses base index 0xCD and half 1.

Transfers and latencies
=======================

Metadata write
--------------

A write transfers in a cycle where ``md_valid`` and ``md_ready`` are both high,
and receives the ID that ``md_id`` shows in that cycle. IDs follow each other
modulo 256, starting from 0 after the core reset. After a live redirect the
next ID is ``rdr_id`` + 1, and after a released redirect it is the ID of the
oldest entry that was open before it.

An entry is open from its write until a closing record for it or for a
younger block is judged, or a redirect squashes it. It occupies the queue from
its write until training takes the block, which is a few cycles after its
closing record, or later while training is stalled. ``md_ready`` is low in
these cases:

- while the core domain is in reset, and until every lane has finished
  clearing after it,
- while 128 entries occupy the queue, counting writes already accepted,
- while a write waits for an upper-PC entry (from the second cycle after it
  was accepted or moved up),
- in the cycle after any cycle with ``rdr_valid`` high.

Outside these cases ``md_ready`` is high, with three allowances. It may be low
while 127 entries occupy the queue, and it may rise up to two cycles after a
case ends. An upper-PC entry becomes free up to 16 cycles after the last entry
pointing to it is released or squashed. When a write needs a new upper-PC
entry while all 16 are held, ``md_ready`` falls in the second cycle after that
write's acceptance, and at most one write is accepted behind it. The same holds
when a waiting write takes its entry and the write behind it, moving up, needs
a new entry too. Both wait in order and none is lost.

Prediction
----------

A prediction issued in cycle t gets ``pred_rsp_valid`` and its rows in cycle
t+3, exactly. Predictions can be issued in every cycle. The block answers every
prediction issued from the cycle in which ``md_ready`` first rises after the
core reset, whatever ``md_ready`` does later. Fetch issues no prediction before
``md_ready`` first rises, and a prediction during reset or clearing gets no
response. The rows hold their last value while ``pred_rsp_valid`` is low, and
are 0 in reset.

Fetch predicts only blocks that it will write, and issues no prediction once
``md_ready`` has been low for six cycles in a row in which it sent no redirect.
Training relies on this to make progress when predictions would otherwise take
a bank in every cycle.

A prediction reads the banks, not the pending updates. The row it returns is
the row after some prefix, in block order, of the updates to that row, and the
prefix never shrinks from one prediction of a row to the next. When no
prediction is issued for 2,000 cycles after the last closing record, every
update has been written, and from then on predictions return exactly the
contents given by the update rules of Oder-BTQ specification.

Redirect
--------

A redirect in cycle t is judged against the queue as it stood at the start of
cycle t. Writes accepted before t count as written, and the write of cycle t
does not. With d = (``rdr_id`` - oldest) mod 256, where oldest is the ID of the
oldest open entry (or the next ID when none is open), and count the number of
open entries:

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Class
     - Condition
     - Outcome
   * - live
     - d < count
     - Every entry younger than ``rdr_id`` is squashed, and the named entry
       stays open. ``rdr_rsp_valid`` in t+3 with ``rdr_rsp_live`` = 1 and the
       entry's PC and history pointer.
   * - unwritten
     - count <= d < 128
     - Ignored. Nothing is squashed, no response comes, and ``RDR_IGNORED``
       counts one. A squashed entry counts as unwritten.
   * - released
     - d >= 128
     - Every open entry is squashed. ``rdr_rsp_valid`` in t+3 with
       ``rdr_rsp_live`` = 0 and PC and history pointer 0. An entry that is
       closed but not yet taken by training counts as released, and it still
       trains.

For example, with five open entries (0xFE, 0xFF, 0x00, 0x01 and 0x02), a
redirect to 0x01 squashes 0x02 and returns 0x01's PC, a redirect to 0x05 is
ignored, and a redirect to 0xF0 squashes all five and returns
``rdr_rsp_live`` = 0.

``rdr_rsp_pc`` and ``rdr_rsp_hist`` are meaningful only with
``rdr_rsp_valid``. Redirects may come in consecutive cycles, and each is judged
after the one before and answered three cycles after itself. The front end
sends no redirect before ``md_ready`` first rises after the core reset.

Retire
------

In every cycle where ``ret_ready`` is high, the records flagged by
``ret_valid`` transfer. The block applies the records in order, record 0 before
record 1 and earlier cycles before later ones. It holds up to four records
that it has taken and not yet applied. ``ret_ready`` is high in a cycle only
when the records still waiting at the start of that cycle and those that
transferred in the cycle before are two or fewer together, so the next two
records always find room. With one or two records a cycle and no bank
contended, one block trains in every cycle.

- A record with ``ret_branch`` set reports a retired branch in ``ret_slot``
  with ``ret_taken`` and ``ret_mispredict``. A later branch record for the
  same slot of the same block replaces it. A slot outside ``md_mask`` is
  trained like any other.
- A record with ``ret_end`` set closes its block, and may also report a
  branch. A block completes only on its closing record, and is then released
  and trained.
- A record with neither flag set records nothing and is otherwise handled like
  a branch record.
- The ROB sends exactly one closing record for every written block that was
  not squashed, in order. A block without a retired branch gets one with
  ``ret_branch`` low.

A record is judged one cycle after it transfers, together with a redirect of
the same cycle and after it. A closing record closes its entry and the older
open ones when it is judged, also while it then waits for its entry. A record
that names an entry that is not open then (released, squashed or unwritten) is
dropped and counted in ``RET_STRAY``. A record that transfers in the same
cycle as its entry's write is stray too, so the ROB must not send it before
the cycle after. A record that was taken while its entry was open and waits
for it is dropped without being counted when a later redirect squashes the
entry.

``ret_ready`` may rise before clearing ends, while the queue is still empty.
``ret_valid`` never sets bit 1 without bit 0.

APB
---

The slave follows the AMBA APB protocol with ``PREADY`` and ``PSLVERR``. It
registers its inputs, so it sees each phase one ``apb_clk`` cycle late, and
ignores ``apb_paddr`` bits 1 and 0. It holds ``apb_pready`` low while the
access crosses to the core domain and its answer comes back through two
synchronizers, so an access usually completes in the sixth or seventh cycle
of its access phase. An access refused
because the core domain is in reset or clearing completes in the third cycle
of its access phase. Before it starts the next access, the slave waits until
the acknowledge of the last one has returned to zero, so an access that
follows at once may see more wait states. A master must not count on a fixed
number of wait states.

A write takes effect in the core domain before its access completes, and a read
returns the register as it was when the request reached the core domain.
``apb_prdata`` is 0 while ``apb_pready`` is low, and with a write or a failed
access. An access fails with ``apb_pslverr`` high and no effect when it
addresses an unmapped offset, writes a read-only register, or arrives while
the core domain is in reset or clearing. The slave learns that clearing has
ended two or three ``apb_clk`` cycles after ``md_ready`` first rises, and
refuses accesses until then.

Registers
=========

The registers lie in the core domain and are reached over APB. Offsets are
byte offsets, and offsets from 0x034 to 0xFFC are unmapped, except 0x040 from
C0 on and 0x044 on E1. C0 is the functional ECO on B0 that adds
``TABLE_CTRL`` (Oder-BTQ specification, section Functional ECO C0). The
compact derivative has C0's registers. E1 is the metal-only ECO on the
derivative that adds ``AGE_CMD`` (Oder-BTQ specification, section Metal-only
ECO E1). Every bit not listed reads 0 and
ignores writes. Counters are 32 bits, wrap, and are cleared by the core reset
only.

.. list-table::
   :header-rows: 1
   :widths: 9 17 8 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000_0007
     - Bit 0 ``TRAIN_EN``, bit 1 ``ALLOC_EN``, bit 2 ``AGE_EN``.
   * - 0x004
     - ``AGING_PERIOD``
     - RW
     - 0x0001_0000
     - Bits 16 to 0, trained blocks between sweeps. A write of less than
       4,096 stores 4,096.
   * - 0x008
     - ``STATUS``
     - RO
     -
     - Bit 0 ``CLEARING`` (reads 0 whenever a read can succeed), bits 15 to 8
       entries written and not yet closed (0 to 128), bits 20 to 16 upper-PC
       entries held (0 to 16), bit 24 ``SWEEP`` (a sweep is being issued).
   * - 0x00C
     - ``ID``
     - RO
     - 0x0BD7_0007
     - Bits 3 to 0 ``NUM_TABLES``, bits 31 to 16 0x0BD7.
   * - 0x010
     - ``TRAINED``
     - RO
     - 0
     - Blocks trained with ``TRAIN_EN`` set.
   * - 0x014
     - ``ALLOCS``
     - RO
     - 0
     - Allocations written.
   * - 0x018
     - ``ALLOC_DROP``
     - RO
     - 0
     - Allocation attempts dropped because the useful field was not 0.
   * - 0x01C
     - ``UPD_TAGMISS``
     - RO
     - 0
     - Entry updates dropped on a tag mismatch.
   * - 0x020
     - ``SWEEPS``
     - RO
     - 0
     - Aging sweeps issued.
   * - 0x024
     - ``RDR_IGNORED``
     - RO
     - 0
     - Redirects to unwritten entries.
   * - 0x028
     - ``RET_SKIPPED``
     - RO
     - 0
     - Entries closed by a younger closing record, or closed as skipped
       because a record waited beyond a full read-ahead buffer.
   * - 0x02C
     - ``RET_STRAY``
     - RO
     - 0
     - Records that named an entry that was not open when they were judged.
   * - 0x030
     - ``DROPPED_BLOCKS``
     - RO
     - 0
     - Blocks completed while ``TRAIN_EN`` was clear.
   * - 0x040
     - ``TABLE_CTRL``, C0 and later
     - RW
     - 0x1000_0000, 0x2000_0000 on E1
     - Bits 6 to 0 ``ALLOC_OFF``, bit t-1 bars table t from allocation. Bits
       for tables beyond T read 0 and ignore writes. Bits 31 to 28
       ``REVISION``, read only, 1 on C0 and the compact derivative and 2 on
       E1. Unmapped on A0, B0 and the 1.0 GHz grade.
   * - 0x044
     - ``AGE_CMD``, E1 only
     - RW
     - 0
     - Bit 0 ``AGE_NOW``. A write of 1 requests one aging sweep and a write of
       0 does nothing. The bit reads 1 until the sweep starts (see Aging on
       request). Cleared by the core reset and kept by an APB reset alone.
       Every other bit reads 0 and ignores writes. Unmapped before E1.

``AGING_PERIOD`` keeps only bits 16 to 0 of a write before the floor applies,
so a write of 0x2_0000 stores 4,096. ``TRAIN_EN`` and ``ALLOC_EN`` are read
when ``btq_train`` decodes a block, so a change of them applies to the blocks
decoded after the write reached the core domain. ``AGE_EN`` and
``AGING_PERIOD`` are read with the aging count when a trained block issues to
the lanes, ``AGING_PERIOD`` one cycle later through a register. A change of
them therefore applies to the blocks that issue after the write, a block
decoded before it and still waiting included. Earlier versions of this
section gave the decode point for the whole of ``CTRL`` and for
``AGING_PERIOD``. That was wrong for ``AGE_EN`` and ``AGING_PERIOD``, which
the released RTL has always read at issue. For an exact comparison with the
reference model, the testbench changes these registers only while no block is
being trained. A counter read returns the events
up to two or three cycles before the read reached the core domain, because
each event passes registers on its way to the counter. ``SWEEPS`` counts a
sweep when the request for its last row is issued, and ``RET_SKIPPED`` counts
an entry when training takes it.

Software finds the allocation bar and the aging command by reading
``TABLE_CTRL``. On A0, B0 and the 1.0 GHz grade the read fails with
``apb_pslverr``. On C0 and the compact derivative it returns ``REVISION`` 1,
and on E1 ``REVISION`` 2. ``AGE_CMD`` exists when ``REVISION`` is 2 or more,
and below that an access to 0x044 fails with ``apb_pslverr``. A read during
reset or clearing fails on every revision, so the probe is made once another
register (``ID`` for example) has been read without error. ``CTRL`` and
``ID`` read the same on every revision. The offset 0x03C stays unmapped on
every revision, 0x044 on C0 and the derivative, and 0x048 on E1.

A write of ``TABLE_CTRL`` does not fail because of its ``REVISION`` bits,
which keep their value. ``ALLOC_OFF`` applies, like ``CTRL``, to the blocks
that ``btq_train`` decodes after the write reached the core domain. A table
whose bit is set receives no allocation from those blocks. Its entries stay,
are updated and aged, and are read by predictions as before. When the bar
leaves a block no candidate table (Oder-BTQ specification, section Functional
ECO C0), the block makes no allocation attempt, ``ALLOC_DROP`` does not count
and the LFSR does not step. The core reset
clears ``ALLOC_OFF`` and an APB reset alone keeps it, so a table that must stay
empty needs the boot order of Oder-BTQ integration notes, section Revision C0.

Aging on request
----------------

On E1 software can ask for an aging sweep at a moment it chooses, for example
after a context switch. It writes 1 to ``AGE_CMD.AGE_NOW``. ``btq_train``
samples the bit together with ``AGE_EN`` and the aging count when a trained
block issues to the lanes, not when the block is decoded. A trained block that
issues with ``AGE_NOW`` set is followed by a sweep, whatever ``AGE_EN`` and the
count say, and the count restarts from zero. A block that is also due for a
periodic sweep starts only one. ``AGE_NOW`` clears in the cycle that its sweep
starts, and ``AGE_CMD`` reads 0 from the next cycle on. ``SWEEPS`` and
``STATUS.SWEEP`` count and show a requested sweep like a periodic one. With
``TRAIN_EN`` clear no block is trained, so a request waits until training is
on again and a block trains.

A decoded block can wait through a whole sweep, which is why the sampling
point matters. In the example below a write reaches the core domain while a
periodic sweep runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Event
   * - t
     - Block N issues with the aging count at the period, and a periodic
       sweep starts after it. Block N+1 is decoded in the same cycle.
   * - t+1 to s
     - The sweep issues one age request for each row. ``STATUS.SWEEP`` reads
       1, and N+1 waits in the decode register.
   * - w, between t and s
     - A write of 1 to ``AGE_CMD`` reaches the core domain. ``AGE_NOW`` is 1
       from w+1.
   * - u, after s
     - N+1 issues with ``AGE_NOW`` set. A requested sweep starts after it,
       ``AGE_NOW`` clears and the aging count restarts.
   * - After the requested sweep
     - N+2 issues and trains on rows aged twice.

Had the bit been sampled at decode, N+1 would have missed the request and the
sweep would have followed N+2. The tables then differ, for instance when N+2
allocates into an entry whose useful field the second sweep would have
brought to 0. A request written during a sweep is therefore answered by the
first trained block that issues after that sweep, even when the block was
decoded before the write.

A write of 1 sets ``AGE_NOW`` in every case. If it reaches the core domain in
the cycle in which a sweep starts, it wins over the clear, ``AGE_NOW`` stays
1, and a further sweep follows the first trained block that issues after the
sweep now starting. In the example, a second write of 1 that reaches the core
domain in cycle u leaves ``AGE_NOW`` set, so a third sweep follows N+2. The
same write in cycle u-1 finds ``AGE_NOW`` already set and adds nothing.
Software cannot see these cycles, so to get exactly one sweep it writes 1
once and waits until ``AGE_CMD`` reads 0 before it writes again.

A core reset clears ``AGE_NOW``, and an APB reset alone keeps a pending
request. The command sits in a register of its own, so a read-modify-write of
``TABLE_CTRL`` never starts a sweep.

Ordering at shared resources
============================

Where two requests meet on one row, entry or port, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A prediction and an update to the same row in one cycle
     - The prediction wins the bank and returns the bank's row, which does not
       hold the update if its bank write has not been issued. The update is
       applied later, unchanged. The prefix rule under Prediction holds.
   * - Back-to-back updates to one row, also while its read is held off by
       predictions
     - Both are applied exactly once and in block order. The second sees the
       first, and the row is read from the bank once.
   * - A redirect and a metadata write in one cycle
     - The redirect is applied first. For a live or released redirect the
       write is younger and squashed, never becomes open, and its ID is
       reused. For an ignored redirect the write stands. ``md_ready`` is low
       in the next cycle either way.
   * - A redirect that names an entry being read ahead or paired
     - The named entry stays open with the records it has received, and waits
       for its closing record. Younger entries in the read-ahead are dropped
       untrained, and records waiting for them are dropped without being
       counted.
   * - A redirect that names an entry already released
     - Every open entry is squashed, the response comes with
       ``rdr_rsp_live`` = 0, and the released block still trains.
   * - A redirect and a retire record in one cycle
     - The redirect is applied first and the records after it. A record for an
       entry that the redirect squashed is stray. A closing record for the
       named entry itself closes it, and the response still has
       ``rdr_rsp_live`` = 1.
   * - Two records of different blocks in one cycle
     - Record 0 is applied before record 1. Record 0 may close its block and
       record 1 then belongs to a younger one. If record 1 closes a block while
       older ones are open, they are closed first, oldest first, and count in
       ``RET_SKIPPED``.
   * - A record for an entry not yet read ahead
     - The record is taken and waits, and ``ret_ready`` stays low once three
       or more records wait, until the read-ahead reaches the entry, one entry
       per cycle from the head, less
       the cycles taken by redirect read-backs. When the four entries already
       read ahead are all open and the record does not close its block, the
       oldest of them is closed as skipped, one each time the read-ahead
       refills the buffer (about one every four cycles), until the read-ahead
       reaches the record's entry. That can happen only when the ROB has left
       out closing records.
   * - A branch retired outside the slot mask
     - Recorded and trained like any other, with the provider and alternate
       of its slot group.
   * - A record naming an entry that is not open (released, squashed or
       unwritten)
     - Dropped with no effect, and ``RET_STRAY`` counts one.
   * - A write that needs a new upper-PC entry while all 16 are held
     - The write has its ID and waits, ``md_ready`` falls, and a write behind
       it waits in order, as under Metadata write. It continues once a release
       or squash frees an entry. A redirect may squash it, and then it needs
       no entry.
   * - Aging and updates to the same row
     - Every block trained before the sweep changes the row before it is
       aged, and every block after the sweep changes it afterwards. The
       contents depend on the block sequence only.
   * - An APB access while the core domain is in reset or clearing
     - It completes with ``apb_pslverr``, read data 0 and no effect.
   * - A write of ``TABLE_CTRL`` while blocks are being trained (C0)
     - Blocks decoded after the write reached the core domain see the new
       ``ALLOC_OFF``. A block decoded before keeps its choice, and its
       allocation is written even when it reaches the lane after the access
       has completed.
   * - A write of 1 to ``AGE_CMD`` while a sweep is being issued (E1)
     - The sweep runs to its end unchanged. The first trained block that
       issues after it starts a requested sweep, also a block decoded before
       the write.
   * - A write of 1 to ``AGE_CMD`` in the cycle that a sweep starts (E1)
     - The write wins over the clear. ``AGE_NOW`` stays 1, and a further
       sweep follows the next trained block that issues.

Resets
======

Each domain enters reset two edges of its own clock after its pin falls and
leaves it two or three cycles after the pin rises, and its outputs are 0 two
or three cycles after the pin falls. Each pin must stay low for at least three
cycles of its own clock. With ``test_mode`` high the pins act on the next
edge. No port accepts a transfer while its domain is in reset.

A core reset alone (``rst_n`` low, ``apb_rst_n`` high) empties the queue and
the upper-PC table, restarts IDs at 0, resets the LFSR to 0xACE1, the aging
count to 0 and every register to its reset value, and drops every prediction
and redirect response in flight. After it the lanes clear their tables in the
first 256 cycles out of reset, and ``md_ready`` first rises two cycles after
the last clearing write. An APB access in flight is abandoned on both sides and
completes with ``apb_pslverr``, and it is never replayed. The exception is an
access that the core side had already performed before the reset. It may
complete without an error, and a write that it made is undone by the reset.
The core side starts no access until clearing ends, so the read data and error
of an access in flight stay as they were until the APB side has completed it.
Every APB access during the reset or the clearing completes with
``apb_pslverr``, so an access that starts in the first ``apb_clk`` cycle after
the core reset ends fails. In the first ``clk`` cycle after the core reset
ends, a prediction gets no response and a write is not accepted. ``ret_ready``
rises one cycle later, and a record that transfers during clearing is stray.

An APB reset alone (``apb_rst_n`` low, ``rst_n`` high) leaves every core-domain
state, register and counter as it is, and core traffic goes on. An access in
flight is abandoned. A write that the core side had already performed stays
done, and one that it had not is dropped and never applied later. An access
that starts in the first ``apb_clk`` cycle after the APB reset ends completes
normally, possibly with more wait states.

Integration requirements
========================

The block relies on the core for the following.

- The fetch unit's hash must spread the bank bit of every tagged index (bit 8
  of each ``pred_idx`` and ``md_idx`` slice) evenly over neighbouring blocks,
  for example by including PC bit 6. With a bank bit that stays constant for a
  table, predictions and training meet in one bank of that table's lane. In
  run 004 a bank bit formed from PC bit 13 stayed at 0 for table 1 and the
  training rate fell to 0.6618, under the goal of 0.66667. With PC bit 6 in
  the bank bit the rate was 0.7243 with six tables and 0.7241 with seven.
- Fetch predicts only blocks that it will write, stops predicting while
  ``md_ready`` stays low within the bound given under Prediction, and issues
  no prediction, write or redirect before ``md_ready`` first rises after the
  core reset.
- The ROB sends one closing record for every written block that was not
  squashed, in order, and no record before the cycle after its entry's write.
- The core's grid feeds every M9 supply strap of the block at least every
  50 um along its length, where it crosses the strap. The sign-off IR analysis
  feeds the straps at that pitch (Oder-BTQ specification, section Power
  grid), and the block's drop of 1.77% on VDD and 1.20% on VSS (runs 008 and
  010) counts from those points down.
