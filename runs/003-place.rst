003: first placement with seven tables
======================================

``make flow`` at commit d080bd6 (``NUM_TABLES`` = 7, eight threads) took the
RTL through synthesis, floorplan, power grid, taps, scan flop swap, global
placement, repair and detailed placement in 37 seconds. Clocks are still
ideal, so setup and hold here leave out the tree, and wire loads come from
placement.

.. list-table::
   :header-rows: 1

   * - figure
     - after global placement
     - after detailed placement
   * - setup WNS at SS
     - +75.4 ps
     - +79.1 ps
   * - hold WNS at SS
     - -1.8 ps
     - +42.2 ps
   * - hold WNS at FF
     - not repaired
     - +19.9 ps
   * - cells (taps excluded)
     - 52,496
     - 53,763
   * - utilization
     - 54.5%
     - 54.8%
   * - hold buffers
     - 0
     - 781 cells, 51.7 um2 (0.6%)

The die is 136.24 by 272.43 um (2.000 to 1) with a starting utilization of
53.00%. Every cell is RVT or LVT (97.7% and 2.3%), and no SLVT cell was
needed. The worst setup path runs from ``u_retire.open_id`` through the
record pairing compare into ``u_retire.slot_miss`` at 1030 ps of arrival
against 1110 ps required.

Local density of each lane channel (R10), cell area inside the 22 um
channel over its area after detailed placement:

.. list-table::
   :header-rows: 1

   * - channel
     - size (um)
     - cells (um2)
     - density
   * - T1
     - 22.0 x 42.0
     - 472.7
     - 51.2%
   * - T2
     - 22.0 x 42.0
     - 450.7
     - 48.8%
   * - T3
     - 22.0 x 42.0
     - 502.2
     - 54.4%
   * - T4
     - 22.0 x 42.0
     - 467.3
     - 50.6%
   * - T5
     - 22.0 x 42.0
     - 487.8
     - 52.8%
   * - T6
     - 22.0 x 42.0
     - 465.5
     - 50.4%
   * - T7
     - 22.0 x 42.0
     - 473.1
     - 51.2%
   * - base
     - 22.0 x 21.6
     - 249.7
     - 52.5%
   * - queue
     - 22.0 x 67.2
     - 789.1
     - 53.4%

Every channel lies near the 55% that R10 asked for, so the 22 um width
stands. With six tables (run 002, RTL at a9c5065) the same flow gave
+58.7 ps of setup slack, the worst path being a lane's compare and merge into
its allocation event count. Not yet in these figures: the clock tree, the
SRAM clock pins' insertion, routing and extraction.
