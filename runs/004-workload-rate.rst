004: training rate of the workload run
======================================

The first ``test=workload`` run on the full RTL (six tables) printed 8,233
trained blocks in 12,440 cycles, a rate of 0.6618 against the locked goal of
0.66667. A monitor bound into the simulation (not committed) showed that
table 1's lane was short of credit in 2,322 of those cycles and that its
bank 0 was denied to the buffer in 9,433 cycles, against 256 for bank 1. The
testbench's front end formed the tagged index bank bit from PC bit 13,
history and a constant, and table 1's short history left it at 0 for the
whole synthetic program. Predictions and training then met in one bank of
one lane, the starving case that the plan's throughput section describes.

The front end now puts PC bit 6 into each tagged index's bank bit, so that
neighbouring blocks alternate banks, as the plan's throughput figure
assumes of the fetch unit. Buffer slots were also tried at six and eight in
a scratch copy, which moved the rate only to 0.671 and 0.674, so the design
keeps four.

.. list-table::
   :header-rows: 1

   * - run
     - trained blocks
     - cycles
     - rate
   * - six tables, bank bit from PC bit 13
     - 8,233
     - 12,440
     - 0.6618
   * - six tables, bank bit from PC bit 6
     - 8,192
     - 11,310
     - 0.7243
   * - seven tables (commit bdb1fd0)
     - 8,189
     - 11,310
     - 0.7241

Each aging sweep takes about 515 cycles, and the window holds two of them.
Outside the sweeps the block trains about 0.80 blocks a cycle.
