021: the compact derivative with spare cells
=============================================

The derivative's base takes spare cells before it is final, so that E1 and later changes can be made
in metal alone. Its layout was built again from its own synthesis of the kept copy of C0's sources
(run 020) with the spare step after the scan swap, judged at placement and global routing, and
signed off with ``make signoff-compact SIGNOFF_FLAGS=--record``. The flow of commit da2e28f built the
layout; commit 1eec5de adds only the landing checks' handling of the spare clocks and rebuilds the
same final DEF and netlist, byte for byte.

Grid
----

Three grids were placed by the spare step, each with the plan's cluster of 15 cells (1.50 um2):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - grid
     - clusters
     - added for reach
     - spare area
     - farthest row point
   * - square, 12 um
     - 147
     - 5
     - 220.8 um2
     - 8.74 um
   * - square, 13 um
     - 140
     - 37
     - 210.2 um2
     - 8.90 um
   * - rows 12 um apart, 13.86 um along a row, alternate rows offset (chosen)
     - 125
     - 19
     - 187.7 um2
     - 8.96 um

The square grids put clusters into the corners of every region, and the 13 um grid left enough
points beyond 9 um that the fill added almost as many clusters as it saved. The staggered grid meets
the 9 um reach with 2.1% of the cells' area (8,895 um2 at run 018), as the plan asks.

Two faults of the first layouts
-------------------------------

The first layout with spares left the spare flops' clock pins open: the kit's LEF marks the scan
flop's clock pin as a clock pin, and the spare step tied only signal pins. The spare check (E1-E)
reported each of the 125 flops, and the step now ties every pin that is not a supply. In the first
layout with the kept copy, repair had folded the inverter pair around ``u_csr.rsp_error`` and the
net was gone; the insertion nets and ``rsp_error`` are now marked do-not-touch after the floorplan.
In CI, the landing checks stopped on the 125 spare clocks as unclocked registers; the derivative's
runner leaves exactly those pins out of that report.

Placement and global routing
----------------------------

Region densities after detailed placement (``make compact-regions``), with the spares:

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 16 18

   * - region
     - density
     - release 1.3
     - spares
     - clusters
   * - lanes
     - 56.2%
     - 55.0%
     - 97.6 um2
     - 65
   * - queue channel
     - 61.3%
     - 60.1%
     - 18.0 um2
     - 12
   * - north-east
     - 53.9%
     - 52.5%
     - 40.9 um2
     - 27
   * - gap over the west column
     - 54.5%
     - 53.5%
     - 15.0 um2
     - 10
   * - beside the queue
     - 53.9%
     - 52.5%
     - 16.1 um2
     - 11
   * - outside the lanes
     - 55.4%
     - 54.2%
     - 90.0 um2
     - 60

The first global route ended with 4 tracks over capacity on 4 gcell edges (release 1.3: 1 track on
one M6 edge), and the incremental route after the repair left no gcell over capacity; the
congestion map (``make compact-congestion-map``) counts 0 of 89,253 gcells over 100% in either
direction, and 5,110 horizontal and 5,201 vertical gcells of 55,056 at 90% or more on M4 to M7
beside the macros (run 017: 5,095 and 5,133). Timing at global routing: SS setup +36.2 ps before the
step's repair and +72.8 ps after it, FF hold +9.9 ps before and +20.0 ps after (release 1.3: +44.9,
+72.4, +3.6, +20.0). Worst setup slack by class at global routing (``make compact-path-classes
PATHS_STAGE=groute``): register to register +73.0 ps, lane compare-and-merge +84.0 ps, retire pairing
+89.5 ps, SRAM read data +106.3 ps, fetch inputs +114.2 ps, fetch outputs +173.1 ps.

Sign-off
--------

``make signoff-compact SIGNOFF_FLAGS=--record`` gave **SIGNOFF PASS** with 28 checks passing, in 23
minutes; ``runs/021-signoff-excerpt.txt`` holds the verdict lines and the main items, and
``runs/signoff.csv`` the recorded figures.

.. list-table::
   :header-rows: 1
   :widths: 34 20 24 22

   * - item
     - limit
     - with spares
     - release 1.3 (run 018)
   * - setup at SS (func)
     - 0
     - +85.3 ps
     - +82.5 ps
   * - hold at FF, 10 ps uncertainty
     - 0
     - +8.0 ps (+16.3 ps at TT), ``pred_idx[43]`` into lane 5
     - +15.4 ps
   * - data transition
     - 120 ps
     - 111.5 ps at SS
     - 110.8 ps
   * - static IR drop
     - 3%
     - 1.59% VDD, 1.40% VSS
     - 1.59%, 1.40%
   * - power on the workload
     - recorded
     - 102.51 mW
     - 102.58 mW
   * - cell area
     - recorded
     - 9,098.9 um2 with 187.7 um2 of spares
     - 8,894.8 um2
   * - cells, buffers and ties aside
     - 48,000 planned
     - 46,639
     - 46,620
   * - routing, DRC, LVS
     - none
     - 0 opens, 0 violations, 0 shorts; pass; pass
     - the same

Own checks (the same run): floorplan (67.99% starting utilization of the logic by the floorplan
script's count, 68.68% with the spares; 10,882 scan flops, 125 of them spare), scan shift through
16 chains of 672 or 673 flops with the 125 spare flops counted apart and their pins on tie nets,
clock at SS 219.8 to 267.7 ps insertion and 47.9 ps skew over 10,708 sinks (TT 35.8 ps, FF 32.0 ps
skew), clock transition 71.0 ps at SS, SLVT 0.6%, hold buffers 5.75% of the cell area (8,296 cells),
the four-state reset simulation of the patched RTL and the routed netlist with the spare flops
counted apart, and the routed netlist proved equal to C0's patched RTL.

Not checked here: E1's function and timing, which are run 022's.
