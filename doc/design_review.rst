======================
Oder-BTQ design review
======================

Each row is a case that failed when worked step by step through an earlier
version of the specification, with the fix that the specification now carries
and the test or run that covers it. Testbench runs are named by their
``test=`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An update misses the buffer and its bank read is held off by
       predictions. The next update to the same row arrives a cycle later and
       either merges into a slot that has no data yet or reads the row a second
       time. One of the two blocks' counter moves is then lost when the other
       copy is written back.
     - high
     - Buffer slots are reading, dirty or clean. A request that finds its row
       reading waits at the lane input, and no row is read twice into the
       buffer.
     - Lane Murphi model with predictions holding reads off. ``test=order``,
       with neighbouring blocks on one base row under full prediction traffic
       and tables compared with the reference model.
   * - R2
     - Entry 40 has only slot 2 in its mask. Slot 2 retires not taken and the
       block is released as complete. Slot 6, a branch the predictor did not
       know, then retires mispredicted against a released entry, and its update
       and allocation are lost.
     - high
     - A block completes only on its closing record (``ret_end``). Branches
       outside the mask are trained.
     - ``test=retire``, with a mispredicted branch outside the mask after a
       not-taken masked one. Entry Murphi model.
   * - R3
     - The head block retires only not-taken branches and the next 127 blocks
       are straight-line code. The queue fills, ``md_ready`` falls, no younger
       branch retires, and the block stops for good.
     - high
     - The ROB sends exactly one closing record per block that was not
       squashed, with ``ret_branch`` low for a block without a branch, so the
       head always closes.
     - ``test=queue_fill``, with long runs of branch-free blocks. Entry
       Murphi model for deadlock.
   * - R4
     - The read-ahead holds entries 30 to 33, all branch-free, and the ROB
       presents a record for entry 36. The older entries wait for a record that
       ``ret_ready`` refuses to take.
     - high
     - A closing record closes older open entries in order. A record for an
       entry not yet read ahead holds ``ret_ready`` low only until the
       read-ahead reaches it.
     - ``test=retire``, with short blocks, empty masks and two records per
       cycle across block boundaries. ``test=random``.
   * - R5
     - With 7-bit IDs, a redirect that names a released entry whose slot has
       been reused squashes nothing, keeps 127 wrong-path entries and returns
       the new block's PC.
     - high
     - IDs are 8 bits with a phase bit. A redirect to a released entry
       squashes every live entry and returns ``rdr_rsp_live`` low. One to an
       unwritten entry is ignored and counted.
     - ``test=redirect``, with redirects to the head, to released and to
       unwritten entries, and back to back.
   * - R6
     - The redirect read-back had two cycles, but registering ``rdr_id``, the
       register-file read and the registered output take three.
     - medium
     - The read-back returns in three cycles, like a prediction.
     - ``test=redirect``, with an assertion on the latency.
   * - R7
     - The APB handshake is left with request and acknowledge both set after an
       odd number of accesses. A core reset alone clears only the core side,
       which then sees a request and replays the last write during clearing.
       An APB reset alone creates a request that was never issued.
     - high
     - Each domain's reset is synchronized into the other and resets that side
       of the handshake. An access in flight at either reset is abandoned on
       both sides and never replayed.
     - ``test=reset_core`` and ``test=reset_apb``, each reset alone in
       mid-traffic with an access in flight and an access in the first cycle
       after the reset ends.
   * - R8
     - Clearing yielded each bank to predictions, so with fetch predicting
       into one bank it did not end after 256 cycles but at a time that
       depended on traffic.
     - medium
     - Clearing owns both banks for exactly 256 cycles, and predictions
       during it get no response.
     - ``test=clear_predict``, predicting in every cycle through clearing and
       checking the first response and the first APB access after it.
   * - R9
     - A sweep stops training for 550 to 1,000 cycles. With no floor on the
       aging period, a short period pulls the rate P / (P/r + S) below 2/3 (at
       r = 0.8 and S = 550, P must be at least about 2,200).
     - medium
     - ``AGING_PERIOD`` resets to 65,536 with a floor of 4,096. The workload
       programs the floor so that sweeps fall in its measured window. Sweeps
       alternate banks so that S stays near 512 cycles.
     - ``test=workload`` against the training-rate goal.
   * - R10
     - A 15 um lane channel puts a tagged tile at 516 of 630 um2 (82%) and the
       base tile at 444 of 324 um2 (137%) once the SRAM inputs' hold buffers
       are counted, while the north region sits at 28%.
     - high
     - Channels are at least 22 um wide (near 55%) and take the width the
       core leaves, 27.2 um. The base tile stands on top of its column and its
       channel opens upward.
     - Run record of the first placement, with the local density of each
       channel and the congestion map.
   * - R11
     - The clock trunk ended at the centre of the table field, over macros, and
       the north logic hung below it, so the north-east port registers saw 390
       to 420 ps of insertion against 350 ps.
     - high
     - The root sits at the pin and splits into a north branch and a field
       trunk in the channels. The budget is set by the farthest sink.
     - Run record of the clock-tree run, with insertion and skew over every
       sink, SRAM clock pins included, at every corner.
   * - R12
     - The table field draws about 26 mW of macro power in about 111 by 148 um.
       On a grid fed every 50 um the 3% limit is reached near 1.8 W/mm2, and
       with the lanes the field is near 2.2 W/mm2, about 3.7%.
     - medium
     - M8 and M9 are denser over the field, feed points are every 48 um along
       each M9 strap, and static IR on the first floorplan sets the density.
     - Run record of the IR estimate on the first floorplan, and the sign-off
       power and IR check on the first routed layout.
   * - R13
     - Predictions accepted during clearing never get a response, so a front
       end that predicts right after reset waits for rows that never come.
     - high
     - ``md_ready`` stays low until every lane has finished clearing, and
       fetch issues no prediction before ``md_ready`` first rises.
     - ``test=clear_predict``.
   * - R14
     - Fetch and training had no agreed base-table index, so training could
       move counters that fetch never reads.
     - high
     - Bank = PC bit 6, row = PC bits 13 to 7 and half = PC bit 5, stated for
       both fetch and training.
     - Unit test of the reference model and ``test=workload``.
