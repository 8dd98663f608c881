006: scan chains, clock tree, routing and the first sign-off
===========================================================

``make final gds`` took the seven-table design (the RTL of commit bdb1fd0 with the layout
stages of commit 4aa3648 and the configuration of commit 9edf76d) from the RTL through scan
stitching, the clock tree, repair after the tree, global and detailed routing, fill and
extraction to the GDS in about four minutes on eight threads. Two
whole sign-off runs followed, each alone with ``-j 4``. The first failed on six checks, the
second passed every check.

Scan
----

The stitching stage cuts the die into four bands of equal flop count and each band into four
regions, one chain a region, and orders each chain down one half of its region and back up the
other, so that it starts and ends toward the scan pins on the north edge. The 10,750 scan flops
form 16 chains of 671 to 672 flops (0.1% apart). The 73 flops on ``apb_clk`` all fall into
chain 3, which starts on them and passes a lockup latch (``scan_lockup_3``, DLLx1) into the
``clk`` flops, so one latch serves the whole block. Each synchronizer's first stage is
followed in its chain by its own second stage, so no chain ends on one and no first stage feeds
anything but its second stage.

The shift simulation (``make check-scan``) passed on the stitched and on the routed netlist. It
failed as it should on a netlist with chain 5 cut at its 300th flop (``MISS chain 5: no stable
shift``) and on a chain list that gave chain 7 two flops too few (``MISS chain 7: 672 flops, 670
stitched``), and stopped with an error when the simulator did not run.

Clock tree
----------

The tree builder put the root buffer at the ``clk`` pin in the north-east corner. The first
tree, in LVT buffers with the SRAM clock pins hung on the leaf nearest each macro, missed the
limits on the extracted layout at SS:

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ps)
     - skew (ps)
     - transition (ps)
   * - LVT, SRAMs on the nearest leaf
     - 332.6
     - 143.5
     - 88.9
   * - LVT, SRAMs on own buffers fed from the matching tap
     - 384.1
     - 89.7
     - 72.2
   * - SLVT, SRAMs on own buffers, reach 35 um (signed off)
     - 301.7
     - 66.5
     - 66.6

The SRAM clock pins (25 fF each on the register files) made their leaf slow, and the leaf
arrived 60 to 140 ps before the gated registers around it. Each SRAM now gets a BUFx12f of its
own, fed from the net of the tree near the macro whose arrival comes closest to the registers'
median less 10 ps. One queue macro took a leaf 60 um away and came about 70 ps after the registers, so the reach
was cut to 35 um. SLVT buffers took about 35 ps off the whole tree. The final tree at TT and FF
measured 234.4 and 198.9 ps of insertion, 52.1 and 44.0 ps of skew. The hand-built trunk of the
plan (M6 along the top of the field, M7 down the channels) was not built, since the tree builder's
tree met the limits with 48 ps to spare.

Macro pins and the router
-------------------------

The first detailed route left 621 violations, almost all shorts and spacing faults on M4 at
the west-facing pins of the two east queue macros. Their pins lay right under M5 tracks, and the
via onto each pin reached the macro's supply rails 0.048 um inside the edge. Macros facing
west now sit with an M5 track 0.028 um outside their edge, as the mirrored macros have at their
east edge, and stacked macros stand 0.192 um apart, since the lowest pin of a macro lies too
close to the obstruction of the macro below it. Detailed routing then closed with no violation.

Sign-off
--------

The first run failed on: 17 APB inputs that no register reads (listed under ``[[allow]]``), 33
ports without a buffer (``buffer_ports`` added), hold at FF of -6.0 ps from ``scan_in[11]`` (gone
with the port buffer), static IR drop of 3.82% (VDD) and 3.31% (VSS) at the macros, DRC faults
in the grid's stacked vias (M6.W.2, M7.W.2, V6.S.1-2-3 and V7.M7.EN.1), and one bench run
(``test=ordering``) that the bench's own fix cleared before the second run.

The grid now has M7 straps (0.544 um) and joins each pair of layers from M6 up by its own via
array, with no stacks, and the M5 straps are 0.216 um wide at 5.4 um with M6 at 5.4 um, since a
macro's current leaves its M4 pins only where M5 straps cross them. A first try with 0.12 um M5
straps at 5.4 um still read 3.21% at the queue macros.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - verdict
     - FAIL (22 passed)
     - PASS (28 passed)
   * - setup WNS, func, SS
     - +67.6 ps
     - +32.7 ps
   * - hold WNS, func and shift, FF
     - -6.0 ps
     - +9.6 ps
   * - IR drop
     - 3.82%
     - 1.96% (13.7 mV)
   * - DRC markers not in stock blocks
     - 771
     - 0
   * - router violations
     - 0
     - 0
   * - mean clock arrival at SS, skew, clock slew at TT
     - 241 ps, 36 ps, 43 ps
     - 254 ps, 41 ps, 42 ps
   * - placed cells, utilization
     - 57,879, 56.0%
     - 59,109, 56.3%

The flow's own report of the routed design (flow constraints, extracted, all three corners in
one session) read +20.5 ps of setup at SS and +7.2 ps of hold at FF, with 4,885 hold buffers
(3.7% of the cell area) and 364 SLVT cells (0.6%), all in the clock tree. Global routing left
3 tracks over on 3 gcell edges, all within their raw capacity. Hold at FF is 9.6 ps at sign-off,
which is less than the 10 ps of hold uncertainty that B0 adds, so the B0 ECO has hold to repair.
