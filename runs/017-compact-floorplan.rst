017: floorplan of the compact derivative at 68%
===============================================

The derivative ``oder_btq_compact`` lays out C0's synthesized netlist (C0's patch on the released
RTL, 46,867 cells) in a die sized for 68% starting utilization, with A0's stage scripts run through
``flow/compact/stage.tcl`` and B0's layout constraints. Each step below ran from the floorplan to the
extracted final layout on four threads in ``build/flow_compact`` (about 100 s a step), with A0's
scripts of commit 68f9621, the derivative's wrapper and the settings that the step names. Steps 1
to 6, 8 and 9 ran from settings in the working tree; step 7's settings are those of commit 4a93d30,
and later commits reorder them with the same layout. A
step was judged at placement and global routing, by the density of each floorplan region
(``make compact-regions``), the router's congestion report and map (``make
compact-congestion-map``), the layout picture and the worst paths by class (``make
compact-path-classes``). It was taken on through detailed routing only because that takes seconds;
no step's result was used where its global route had overflow. The figures are the flow's own
timing (``*_summary.txt``), not sign-off's, except where a sign-off run is named. Steps 1, 5 and 7
kept their path classes at global routing; the others were judged by their summaries.

Every step gave the same outline: 7,379.8 um2 of cells and 11,677.2 um2 of macros in a core of
118.37 x 236.79 um, a die of 120.53 x 241.11 um (29,061 um2, 2.000 to 1) at 67.99% by the
floorplan script's count, and lane channels widened by the script to about 25.7 um.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - step
     - change against the step before
     - outcome
   * - 1
     - A0's settings at 0.68
     - Placement +59.0 ps, global route +5.7 ps, final -0.4 ps, FF hold +5.9 ps, 7,404 hold
       buffers (5.3% of the cell area). First global route 6 tracks over. Ten clock pins over
       the 80 ps transition limit, up to 90.3 ps at ``clkbuf_sram_10/A``: one tree net drives
       eleven leaf buffers over the whole west column (x 20 to 81 um, y 23 to 129 um), and the
       SRAM hook-up put seven BUFx12f SRAM buffers on it. The worst path at global routing was
       a lane loop (T2) whose launch flop is clocked from that net, 37 ps after its capture flop.
       Not kept.
   * - 2
     - SRAM clock buffers BUFx8 (0.85 fF input against 2.34 fF)
     - Global route +66.7 ps, final +64.6 ps, FF hold +8.7 ps, no clock pin over its limit.
       Seven data pins of one repair buffer's net at 126.2 ps against the 120 ps limit, which
       the stages had repaired on placement wires only. First route 3 tracks over.
   * - 3
     - a step after global routing: transition repair with a 10% margin, hold repair at the
       ends that miss, incremental route
     - Final +63.1 ps, FF hold +13.6 ps, no electrical miss, no detailed-routing fault. First
       route 3 tracks over on M6 at the west edge of the east queue words (x 31.4 to 32.5 um,
       y 205 to 224 um), where the words' read data turn back east to the retire entries.
   * - 4
     - queue channel 24.0 um
     - Detailed routing left 265 faults on M4 at the east words' pins (115 spacing, 79 end of
       line, 43 shorts), and extraction refused the layout. The words moved off the M3 track
       phase. Failed, not kept.
   * - 5
     - queue channel 24.16 um (2.16 um wider, a multiple of the M3, M5 and site pitches)
     - First route 1 track over, at the same pin edge. Global route +17.0 ps, final +12.6 ps, FF
       hold +14.5 ps, clean detailed route. Worst path again a lane loop (T6), launched through a
       75 ps hold buffer (HB2xp67) on a queue entry's output, which also starts shorter paths.
       A sign-off run on a copy of this layout (the configuration of commit 7933983, 22 minutes)
       passed every check but ``record``: setup +29.2 ps, hold +14.0 ps, power 102.52 mW.
   * - 6
     - setup repair in the step after global routing, by threshold swap and sizing to 40 ps
     - Global route +17.0 ps before and +58.2 ps after the repair, +51.6 ps after transition and
       hold repair, final +47.9 ps, FF hold +15.0 ps. Clock transition at the register files'
       SRAM buffers 78.7 ps at SS (``make compact-check-clock``): BUFx8 drives their 25 fF clock
       pins too slowly.
   * - 7
     - SRAM clock buffers BUFx12 (1.20 fF input, the drive of BUFx12f)
     - Global route +44.9 ps, +72.4 ps after the repair, final +66.7 ps, FF hold +12.1 ps,
       8,247 hold buffers (5.9%). Clock at SS: insertion 223.9 to 265.3 ps, skew 41.3 ps,
       transition at most 70.0 ps. First route 1 track over; no gcell over capacity after the
       incremental route. Kept.
   * - 8
     - queue channel back to 22.0 um, with step 7's other settings
     - First route 4 tracks over at the east words' pin edge, final +48.7 ps. Confirms the
       wider channel.
   * - 9
     - queue channel 26.32 um
     - First route still 1 track over at that edge, final +67.9 ps, and one hold buffer's input
       at 125.2 ps. No gain, not kept.

Regions
-------

Region densities of step 7 after global placement and after detailed placement, against A0's
after detailed placement (``scripts/region_density.py``; free area is the rows inside the
region):

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 15 15

   * - region
     - free (um2)
     - placed
     - after repair
     - A0 free (um2)
     - A0 after repair
   * - lane channels (8)
     - 7,473.6
     - 54.0%
     - 55.0%
     - 6,296.6
     - 55.9%
   * - queue channel
     - 1,492.1
     - 55.1%
     - 60.1%
     - 1,346.5
     - 57.7%
   * - north-east
     - 3,965.0
     - 52.5%
     - 52.5%
     - 7,748.9
     - 28.0%
   * - gap over the west column
     - 1,112.7
     - 53.5%
     - 53.8%
     - 2,769.0
     - 40.5%
   * - beside the queue tile
     - 1,158.7
     - 52.5%
     - 52.7%
     - 1,056.8
     - 36.9%
   * - east strip and the rest
     - 27.4
     -
     -
     - 3,755.9
     - 1.1%
   * - all outside the lanes
     - 7,755.8
     - 53.3%
     - 54.2%
     - 16,677.0
     - 27.0%

Steps 1 to 3 (22 um queue channel) had the same lanes, 58.0% to 59.3% in the queue channel after
repair, 52.2% in the north-east and 53.5% in the gap over the west column. No region outside the
lanes came near the 72% that the plan feared for the north-east, because placement put part of
``btq_retire`` and of the queue logic beside the queue tile and in the gap (Oder-BTQ specification,
section Compact derivative).

Congestion and paths
--------------------

The router's first global route of step 7 overflowed by 1 track on one M6 gcell edge, at
(33.63, 210.90) um on the east queue words' pin edge, where A0's first route overflows by 2 at its
own east words. The incremental route after the repair left no gcell over capacity (the step's own
count from the gcell grid, and ``make compact-congestion-map``, 0 of 89,253 gcells over 100% in
either direction against A0's 2). The map of M4 to M7 beside the macros shows the lane channels of
the west column and the logic above the field at 75% to 100% on the horizontal layers and nothing
over; 5,095 horizontal and 5,133 vertical gcells of 55,056 are at 90% or more (A0: 4,889 and 7,289
of 79,845).

Worst setup slack by class at global routing, after the step's repair where it has one:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - class
     - step 1
     - step 5
     - step 7
     - A0 (released database)
   * - lane compare-and-merge
     - 5.7 ps
     - 16.9 ps
     - 78.2 ps
     - 23.4 ps
   * - retire pairing compare
     - 51.1 ps
     - 64.8 ps
     - 86.2 ps
     - 48.6 ps
   * - request fanout from the training unit
     - 161.0 ps
     - 110.5 ps
     - 138.2 ps
     - 123.0 ps
   * - read-data merge (SRAM outputs)
     - 84.6 ps
     - 95.7 ps
     - 118.5 ps
     - 81.0 ps
   * - any fetch input (block delay of 611 ps)
     - 139.9 ps
     - 54.8 ps
     - 98.3 ps
     - 103.6 ps
   * - any fetch output (of 671 ps)
     - 203.6 ps
     - 213.3 ps
     - 208.0 ps
     - 187.1 ps
   * - ``ret_ready`` output (of 491 ps)
     - 238.3 ps
     - 240.1 ps
     - 232.9 ps
     - 191.3 ps

Step 7's worst path is a register path inside the queue (``u_mdq.tail_b``), at +72.1 ps.

Not checked here
----------------

These are the flow's own figures. Step 7 was signed off in run 018. The congestion map counts the
router's gcell usage, which includes blockages, and leaves out the gcells over the macros in its
picture. The path classes of steps 2, 3, 4, 6, 8 and 9 were not kept.
