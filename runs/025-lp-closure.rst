025: layout and sign-off of the next base with gated SRAM clocks
================================================================

``oder_btq_compact_lp`` was synthesized from E1's sources with ``eco/lp_rtl.patch`` and laid out by
the derivative's stages with the level's settings and steps (``make lp-final-checks``), then signed
off with ``make signoff-lp SIGNOFF_FLAGS=--record``. The flow of commit 58fbe1e built the layout
described here, at four threads, and the release 1.5 run (run 026) built it again in a clean clone
with the same final DEF, byte for byte.

Synthesis and floorplan
-----------------------

Synthesis gives 47,112 cells with 168 clock gates, 24 of them the new macro clock gates. The
derivative's die (120.528 by 241.11 um) and core take the place of the outline that A0's floorplan
would size from the level's cells. The floorplan check passes with the derivative's pins, pin order
and macro orientations at 68.08% starting utilization, 68.75% with the spares. The spare step placed
the derivative's 125 clusters (1,750 cells, 187.72 um2, farthest row point 8.96 um), as in run 021.

Before global placement ``flow/lp/scan_after.tcl`` placed each gate with its ``BUFx12`` buffer on the
side of its macro's clock pin, the buffer 2 um from the macro, and fixed both
(``reports/macro_clock_gates.txt``).

Placement and global routing
----------------------------

The worst setup paths by class at SS and hold at FF into the SRAM inputs
(``make lp-path-classes PATHS_STAGE=place``, then ``groute``):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - class
     - placement
     - global route
   * - macro clock-gate enables
     - +318.3 ps
     - +218.1 ps
   * - any register to register
     - +91.9 ps
     - +80.9 ps
   * - lane compare-and-merge
     - +105.5 ps
     - +87.6 ps
   * - read-data merge (SRAM outputs)
     - +160.1 ps
     - +120.3 ps
   * - any fetch input
     - +194.2 ps
     - +141.3 ps
   * - hold at FF into the SRAM inputs
     - -14.5 ps (before hold repair)
     - +20.1 ps

The gate enables have more than 200 ps to spare, so the earlier clock at the gates costs nothing that
matters. The first global route had 15 tracks over capacity on 15 gcell edges after its second extra round,
none of them short of tracks, and its third round cleared them, as the derivative's route cleared
its 4 on 4 after its first round (run 021). The incremental route after the repair left no gcell over
capacity. Where the 15 edges lie is given below. The congestion map (``make lp-congestion-map``) shows 10,946
horizontal and 8,503 vertical gcells at 90% or more and none above 100%, with the tightest area at
92% over the east upper queue word. Region densities after detailed placement
(``scripts/region_density.py`` on ``build/flow_lp/dplace.def``) are 49.8% to 59.6% in the eight lane channels, 61.4% in the
queue channel and 53.8% in the north-east, within 0.1 point of run 021.

Where the first global route overflowed
---------------------------------------

``make lp-groute-overflow`` runs the stage's first global route again on a copy of
``build/flow_lp/postcts.odb``, with the stage's settings, constraints, routing layers, 25% layer
adjustment and four threads, and adds ``-congestion_report_file`` and
``-congestion_report_iter_step 1`` to its ``global_route`` so that the router lists the overflowing
gcell edges after every extra round. The repeat gave the figures of
``logs/groute.log`` exactly (5,455 tracks after the first routes, then 78, 22 and 15, 526,653 vias and
525,829 um of wire). The 15 tracks on 15 edges are the overflow after the second extra round. The
third round removed them and the route ended with none, as the derivative's route did after its 4 on
4 of the first extra round. The router lists these edges from its two-dimensional stage without a
layer, so the layer was read from the gcell grid.

All 15 edges lie in one gcell row (y 221.16 to 221.73 um) over the east upper queue word
``u_mdq.u_word[2]``, from the gcell that holds its west pin edge (x 33.64 um) to the one that holds
its east edge (x 42.0 um). The macro blocks M1 to M4, so M6 is the only horizontal layer over it, with
6 tracks a gcell after the adjustment, and 7 nets wanted to cross. None of them is a read data net.
They join cells in the field east of the queue tile to cells in the queue channel, among them the
buffered write address bits 1 and 2 of words 2 and 3 and write data bit 14 of word 0. After the route
M6 is at capacity across word 2 on 29 gcell rows between 203.5 and 230.9 um, and the tightest area of
the log, (37.6, 215.5) to (39.9, 217.7) um, lies in the same band. The derivative's route fills that
band as well (26 rows) but cleared it in its first extra round.

.. list-table::
   :header-rows: 1
   :widths: 28 10 46 16

   * - route
     - edges
     - where
     - layer
   * - this level, extra round 1
     - 22
     - 15 over queue word 2 (y 224.01 to 224.58 um), 2 in the queue channel beside its pin edge,
       4 in the lane channels of tables 1, 3 and 5, 1 in the field north of table 7
     - M6 over the word, others horizontal or vertical
   * - this level, extra round 2
     - 15
     - over queue word 2, x 33.63 to 42.18 um, y 221.16 to 221.73 um
     - M6
   * - this level, extra round 3
     - 0
     -
     -
   * - the derivative, extra round 1
     - 4
     - lane channels of table 4 (x 88.92 um, y 21.09 and 35.34 um) and table 3 (x 39.90 um,
       y 149.34 and 149.91 um)
     - vertical

So the overflow was concentrated at the queue tile on M6, but it came from traffic across the whole
width of word 2 and not from pin access at its pin edge or from the read data, and no lane channel
took part in the last two rounds. M6 over the east queue word is full in both levels, so more traffic
between the field and the queue channel will overflow there first.

Clock tree
----------

``flow/lp/cts_after.tcl`` fed each gate from the tree net whose arrival plus 70 ps and 0.5 ps/um of
wire came closest to the SRAM target of 252.6 ps at SS. Every gate found a leaf net within 12.6 ps of
the target (``reports/macro_clock_taps.txt``), and after the tree stage the macro pins arrived at
236 to 251 ps. After the post-tree repair, setup at SS was +89.3 ps and hold at FF +19.2 ps.

Port buffers
------------

The first sign-off run, on the layout of commit 66a2d3e, failed one item of its electrical check:
``rst_n`` had no buffer of its own. That run ended with the machine before its gate simulation,
mutant, DRC, clock, constraint and goal checks had reported.
The repair stage gives every switching port a buffer and then repairs setup, which in this level took
the buffer of ``rst_n`` out again, so that the port drove the reset synchronizer's first flop and a
NAND2 directly. In the derivative the same repair had left it in place. ``flow/lp/repair_after.tcl`` now runs after
the repair stage, gives a buffer back to each signal port that has a load but not exactly one buffer
as its load or driver, and marks every port buffer do-not-touch. It put back three: ``rst_n``,
``test_mode`` (four loads) and ``pred_idx[46]`` (one inverter). The first version counted only
``BUF`` cells as buffers and would have added 106 more in front of port buffers that hold repair
had sized to ``HB1`` cells, and in front of unused inputs; it was stopped at the repair stage.

Own checks and sign-off
-----------------------

``make lp-final-checks`` passed every own check on the final layout: the floorplan (the derivative's
die, pin order and macro orientations), scan shift through 16 chains of 672 or 673 flops (10,758 in
all) with the 124 spare flops on tie nets, the clock check at SS, TT and FF over 10,709 sinks with the
24 macro clock pins listed behind their gates and buffers (``make lp-gated-clock-pins``, 72 lines),
SLVT 0.6%, hold buffers 4.95%, the four-state reset simulation of the level's RTL and routed netlist,
and the proof of the routed netlist against the level's RTL. The sign-off run then gave SIGNOFF PASS
with 28 checks (``runs/025-signoff-excerpt.txt``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - target
     - result
     - the derivative (run 021)
   * - setup at SS (func)
     - 0 ps
     - +93.4 ps
     - +85.3 ps
   * - hold at FF, both modes
     - 0 ps
     - +10.1 ps
     - +8.0 ps
   * - data transition
     - 120 ps
     - 90.9 ps
     - 111.5 ps
   * - clock insertion, skew at SS
     - 350 ps, 80 ps
     - 264.7 ps, 29.8 ps
     - 267.7 ps, 47.9 ps
   * - clock skew at TT, FF
     - 80 ps
     - 23.9 ps, 20.8 ps
     - 35.8 ps, 32.0 ps
   * - clock transition
     - 80 ps
     - 58.7 ps
     - 71.0 ps
   * - static IR drop, VDD and VSS
     - 3%
     - 1.18%, 1.04%
     - 1.59%, 1.40%
   * - power on the workload at TT
     - 85 mW
     - 76.72 mW
     - 102.51 mW
   * - coverage, lines and branches
     - 90%, 90%
     - 100%, 99.72%
     - 100%, 99.72%
   * - mutants, all and control
     - 85%, 70%
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

DRC ran its 258 rules with no marker, LVS and the router's checks passed, and the twelve runs passed
on the level's RTL in the sign-off bench and on the routed netlist in its gate simulation.

Power by group, from this run against a sign-off run of the derivative built from the same commit
(``make power-groups-lp``):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - mW
     - this level
     - the derivative
     - change
   * - macros
     - 67.16
     - 92.86
     - -25.69
   * - of which the 24 clock pins
     - 29.21
     - 54.90
     - -25.69
   * - clock network
     - 2.79
     - 2.85
     - -0.06
   * - sequential
     - 4.52
     - 4.53
     - -0.01
   * - combinational
     - 2.25
     - 2.28
     - -0.03
   * - total
     - 76.72
     - 102.51
     - -25.79

The gated pins toggled in the sign-off run's activity at the duty that the RTL count gave for each
pin, to within 0.1 point, so the saving is the 25.7 mW of run 024's estimate. The 24 gates add
0.03 mW and the lighter macro clock buffers save 0.17 mW.

Hold buffers
------------

The level has 7,226 hold buffers (445.9 um2, 4.9% of cell area) against the derivative's 8,296
(523.2 um2, 5.75%). Following each hold buffer forward to the first cell that is not one, 39 end at
an SRAM input against 438 in the derivative. On the derivative the macro clock buffers hang on the
tree where its builder put them, and ten pins (the base banks, lanes 1 to 4 and queue word 2) arrive
at 250 to 268 ps at SS, after the registers' median of 245 ps, so their input paths needed delay.
Here every macro pin arrives at 237 to 253 ps, near the target 10 ps before the median, and hold at
FF into the SRAM inputs needed about a tenth of the buffers. The remaining difference is spread over
register paths (5,251 against 5,567).
