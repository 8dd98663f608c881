032: next base, clock gates kept off slow tree nets
==================================================

On the next base's layout of run 030, another sign-off's electrical check found 80.11 ps of slew at
SS on ``gen_tag[4].u_lane.gen_bank.u_bank0.u_clock_gate.u_cell/CLK``, over the SDC's 80 ps limit on
clock paths, in both modes (``oder_btq_compact_lp:electrical:slew/func/SS`` and ``slew/shift/SS``).
The sign-off command on this machine does not judge that limit on clock pins, and the own clock
check read 79.6 ps at the same pin from the project's extraction, under the limit by 0.4 ps.

Cause
-----

The tap choice for the 24 macro clock gates went by arrival alone. It hung table 4's first bank gate
on ``clknet_leaf_0_clk``, a leaf net driven by a ``BUFx12f`` at (35, 55) that already fed two tree
buffers and 13 register clock gates from x = 19 to 78 um, through the tap that the tree buffer at
(78, 73) gives it, 31 um from the gate at (80, 44). The gate's wire went on to the net's far end.
The run 030 layout, rebuilt on this machine from commit fe9afa0 (final DEF 5ff82ead18bc66f4, equal
to run 030's), gives these slews at SS on the fed nets, rise or fall, whichever is larger:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - pin
     - estimated after the tree stage
     - extracted, final layout
   * - table 4's first bank gate, ``CLK``, on ``clknet_leaf_0_clk``
     - 98.0 ps
     - 79.6 ps
   * - worst pin of ``clknet_leaf_13_clk``, the next slowest fed net
     - 56.1 ps
     - 49.5 ps

The estimate is from placement with the clock wires on M6 and M5, as the tree stage makes it, with
the macro pins on their buffers (``cts.def`` against ``final.def`` with ``final.spef``, read by a
scratch script that is not committed). Over the next base's 11 fed nets it lay 3% to 23% above the
extracted slew, and over the wide derivative's 14 (which reuse the step) between 1% below
(``clknet_leaf_7_clk``, 46.6 against 47.0 ps) and 35% above, with 76.3 ps as their largest estimate.

Mend
----

Commit c17fc6b: ``flow/lp/cts_after.tcl`` tries the taps within reach in order of cost and keeps the
first net whose input pins all stay within ``lp_gate_tap_slew`` with the gate on it, by the same
estimate. The bound is 80 ps, the clock transition limit itself. By the figures above it does not promise
80 ps after extraction on every net, since one estimate lay 1% low, and the own clock check judges
the extracted slew after routing, as before. Once every gate is in, each fed net is measured again, and
the stage fails if one is over. ``build/flow_lp/reports/macro_clock_taps.txt`` lists each net that
was passed over, and each chosen net's slew.

With the mend, only table 4's first bank gate changes its net: ``clknet_leaf_0_clk`` is passed over
at 87.3 ps (estimated at the tree stage, the other gates not yet in), and the gate takes
``clknet_leaf_9_clk``, 9.0 ps from the target (4.4 ps before), at 23.5 ps. Its macro pin arrives at
243.2 ps at SS.

The bound was seen to stop the stage: with ``lp_gate_tap_slew`` set to 30 ps in a scratch copy of
the sources, the tree stage of the next base, run on the run 030 placement, ended with "no net of
the clk tree within 35 um of gen_tag[1].u_lane.gen_bank.u_bank1.u_clock_gate.u_cell keeps its slew
within 30.0 ps" after passing over three nets for that gate, and wrote no database.

The wide derivative runs the same step. Rebuilt from commit c17fc6b its final DEF is byte-identical
to run 030's (ae7172c69c85c725), so its sign-off of run 030 still holds for it. Its sign-off was not
run again.

Results
-------

``make signoff-lp SIGNOFF_FLAGS=--record`` at commit c17fc6b, on this machine, with a clean-clone CI
run beside it: SIGNOFF PASS, 28 checks, every own check passed. ``runs/032-signoff-excerpt.txt`` holds
the verdict, the figures and the own clock check. Final DEF: 687393a4b3a950f2 (sha256, first 16
digits). The run 030 figures follow in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 032
     - run 030
   * - clock transition at SS, own clock check
     - 64.4 ps at ``clkbuf_4_1__f_clk/A``
     - 79.6 ps
   * - table 4's first bank gate ``CLK``, extracted, SS
     - 27.6 ps
     - 79.6 ps
   * - data transition at SS (sign-off)
     - 102.8 ps at ``hold16917/A``
     - 118.9 ps
   * - setup WNS at SS (func)
     - +71.5 ps
     - +40.6 ps
   * - hold WNS at FF
     - +15.8 ps
     - +15.4 ps
   * - clock insertion and skew at SS
     - 275.8 ps, 41.2 ps (TT 33.0, FF 28.7 ps skew)
     - 277.2 ps, 43.4 ps
   * - the 24 macro clock pins at SS
     - 234.6 to 275.8 ps
     - 233.8 to 277.2 ps
   * - power on the workload at TT
     - 79.00 mW
     - 79.01 mW
   * - static IR drop, VDD and VSS
     - 1.24%, 1.09%
     - 1.24%, 1.09%
   * - cells, cell area, utilization
     - 66,969, 9,060.8 um2, 74.0%
     - 66,971, 9,060.0 um2, 74.0%
   * - coverage, mutants
     - 100% and 99.72%; 29 of 30 and 18 of 20
     - the same

The setup gain comes from the repair and routing after the tree, which start from a different tree
hook-up; no setting of theirs changed. The global route changed too: its sixth extra round ends with
2 gcell edges 2 tracks over their adjusted capacity, and the incremental route after the repair
leaves 1 gcell over (horizontal, at x = 33.6 um, y = 212.6 um), where run 030's fourth round cleared
them and its incremental route left none. Detailed routing ends with no violation.

Not run
-------

* The other sign-off's check that found the miss is not on this machine, so the 80 ps clock-path
  limit rests on the own clock check, which reads the project's extraction (64.4 ps at SS now).
* ``make power-groups-lp`` needs the derivative's sign-off report, which was not made on this
  machine, so the power by group (the 24 clock pins at 31.07 mW) is run 030's.
* The path classes, the hand-off views and the release run were not made on this layout.
* The wide derivative's power by group was compared with the next base of run 030.
