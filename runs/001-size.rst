001: first synthesis and the number of tagged tables
=====================================================

We synthesized the full RTL at the slow corner for five, six and seven
tagged tables to set ``NUM_TABLES`` nearest the planned 48,000 cells. The
RTL was at commit a9c5065 with its parameter overridden, and the synthesis
script and constraints were those committed in d080bd6.

.. list-table::
   :header-rows: 1

   * - NUM_TABLES
     - cells
     - registers
     - area (um2, macros included)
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

Each table adds about 4,500 cells, more than the 3,300 that the plan
estimated, because the lanes compute the tag compare and the change flag
for every buffer slot in parallel to keep the merge loop short, and the
retire read-ahead buffer holds four full entries. Seven tables come within
2.4% of the estimate, so ``NUM_TABLES`` is 7 from commit bdb1fd0 on and the
block carries 20 macros (14 of 256x64, 2 of 128x64 and 4 register files).
The synthesis report also noted that the clock is met by its own wire
estimate with no margin, which the placed figures in run 003 replace.
