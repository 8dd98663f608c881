027: floorplan study, layout and sign-off of the wide derivative
================================================================

``oder_btq_wide`` was synthesized from the next base's sources and laid out by the next base's
stages with the level's floorplan and repair steps, at four threads, then signed off with ``make
signoff-wide SIGNOFF_FLAGS=--record``. The final layout is that of commit 8cafc6a. Its netlist equals
the next base's synthesis byte for byte (``make wide-netlist``).

Floorplan
---------

The die is 241.164 by 120.42 um (29,041 um2, width over height 2.003), with 1.08 um core margins.
The floorplan check passes with every macro on its track phase, 1,094 signal pins on their planned
edges and layers (940 south, 36 north, 118 west, none east) and 67.51% starting utilization, 68.16%
with the spares. The spare step placed 123 clusters (111 on the 12 um grid, 12 added for reach,
184.71 um2 or 2.0% of the cell area), with the farthest row point 8.83 um from a cluster.
``make wide-floorplan-bad`` sees the check fail on queue word 2 moved 0.048 um off its phase and on
``test_mode`` moved to the east edge.

Three layouts were built before the one kept. Each was judged at placement and global routing, and
the last two were changed only where the first sign-off run or the global route showed a cause.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - first
     - second
     - kept
   * - south pins
     - ``pred_`` over the whole column, 0.128 um
     - ``pred_`` below the lane channel, 0.128 um
     - and the outputs of ``md_`` and ``rdr_`` below the channel, 0.096 um
   * - repair step
     - the next base's
     - plus a design repair on the port buffers
     - plus ``BUFx12f`` for port buffers over 80 um
   * - first global route, last round
     - 17 tracks on 17 edges
     - 34 on 34
     - 10 on 10
   * - after the incremental route
     - 6 gcells over
     - 12 gcells over
     - 4 gcells over
   * - SS setup after repair at global route
     - +59.8 ps
     - +66.2 ps
     - +73.6 ps
   * - detailed routing
     - 0 violations
     - 0 violations
     - 0 violations
   * - sign-off transition at SS
     - 13 pins over, up to 243 ps
     - 19 pins over, up to 230 ps
     - passes

The first sign-off run (``make signoff-wide``) failed its transition check on 13 pins at SS. Four
were the loads of ``test_mode`` and its buffer: the next base's step puts that port buffer back after
the repair stage and keeps it from later repairs, and in this outline the net runs 151 um from the
west edge to loads in the queue channel and in the north strip, which a ``BUFx2`` drove at 212 to
243 ps. The other nine were ``pred_row`` outputs of table 1, whose pins lay up to 10 um from their
output buffers below the banks, driven at up to 130 ps by buffers that hold repair had made
``HB1xp67``. A design repair on the opened port buffers found nothing on the placed wires, so the
second layout failed the same way, and moving the ``pred_`` pins below the channels moved the
``md_`` and ``rdr_`` outputs away from their buffers instead. The kept layout stands every output of
the first column below its lane channel at 0.096 um and sizes the one port buffer whose net spans
more than 80 um (``test_mode``, 151.2 um).

Regions
-------

Region densities (``make wide-regions``, free row area against placed standard-cell area) for the
kept layout at global placement and after repair with detailed placement, beside the derivative's
dplace figures (release 1.5 clone):

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - region
     - free um2
     - place
     - dplace
     - derivative, dplace
   * - lane channels (tables 1 to 7)
     - 993 to 996 each
     - 53.9% to 57.4%
     - 55.5% to 58.8%
     - 49.8% to 59.1%
   * - base lane channel
     - 510.9
     - 58.6%
     - 58.8%
     - 59.8%
   * - queue channel
     - 2,680.5
     - 56.8%
     - 58.3%
     - 61.3%
   * - north strip
     - 3,829.8
     - 55.2%
     - 55.1%
     - 53.9% (north-east)
   * - above the queue column
     - 470.2
     - 45.9%
     - 46.5%
     -
   * - above the base tile
     - 667.4
     - 43.5%
     - 43.5%
     -
   * - total
     - 15,151.0
     - 55.1%
     - 56.1%
     - 55.8%

The north strip stays at 55.1% after repair, under the 62% that the plan set for trying the
fallback, and no overflow of the first global route lies in it. The plan's arrangement is kept and
the fallback (a narrower queue channel with the north row moved west) was not built.

Global routing
--------------

``make wide-groute-overflow`` repeats the stage's first global route with the overflowing gcell
edges of every round. Its counts equal the stage log's. The route's last round leaves 10 tracks on
10 gcell edges, all horizontal (M6 over the macros, whose obstructions reach M4): seven along the east
edge of queue word 2 (x 58.1 to 59.9 um, y 87.8 to 100.9 um) and three at the west edge of words 2
and 3 (x 51.3 um, y 80.9 to 84.4 um). The tightest area is (57.0, 93.5) to (59.3, 95.8) um at 96%.
This is the band over the east queue words that the next base's route also fills (run 025), where
the traffic between the queue channel and the logic east of it crosses the words on M6. The
incremental route after the repair leaves 4 gcells over capacity, and detailed routing ends with no
violation.

Clock tree
----------

The tree builder placed the root beside ``clk`` at the middle of the north edge and built the tree
over 10,709 sinks (latency 195.2 to 229.7 ps, 34.5 ps of skew, 24.0 mm of wire). The 24 macro clock
pins hang behind their gates and buffers. The clock check on the extracted layout gives:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - minimum (ps)
     - maximum (ps)
     - skew (ps)
     - macro clock pins (ps)
   * - SS
     - 192.8
     - 235.6
     - 42.8
     - 194.8 to 227.3
   * - TT
     - 146.2
     - 178.1
     - 31.9
     - 146.2 to 170.3
   * - FF
     - 120.3
     - 149.4
     - 29.1
     - 120.3 to 139.7

The largest clock transition is 73.0 ps at SS, at the read gate of queue word 2.

Sign-off
--------

``make signoff-wide SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS with 28 checks, and every own check
passed (floorplan, scan shift through 16 chains of 672 or 673 flops with the 123 spare flops counted
apart, clock at SS, TT and FF, the 24 gated pins at each corner, SLVT 0.5%, hold buffers 5.38% of
the cell area, four-state reset simulation, and the routed netlist proved equal to the next base's
RTL). Its figures went to ``runs/signoff.csv``. ``runs/027-signoff-excerpt.txt`` holds the verdict
lines, and ``doc/layout_wide.png`` and ``doc/placement_wide.png`` (``make wide-pictures``) show the
routed and the placed layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - wide derivative
     - next base (run 025)
   * - setup at SS
     - +79.1 ps
     - +93.4 ps
   * - hold at FF
     - +12.8 ps
     - +10.1 ps
   * - power on the workload
     - 76.85 mW
     - 76.72 mW
   * - static IR drop
     - 1.06%
     - 1.18%
   * - cells, cell area
     - 66,994, 9,056 um2
     - 66,743, 9,010 um2
   * - wire
     - 397,097 um
     - 400,355 um
   * - coverage, mutants
     - 100% and 99.72%, 29 of 30 and 18 of 20
     - the same

What was not run: the power by group against the next base (``make power-groups-wide``) needs the
next base's sign-off report beside this one and runs within ``make signoff``; the hand-off views
were written and checked in a separate build of the same flow, not from this run's folder.
