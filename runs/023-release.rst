023: release 1.4
================

Release 1.4 is commit 84754e6. A clean clone of it, with the locked limits beside the checkout before
the first level started, an empty home folder and an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff``, and then every target that shows a check failing
on a bad input. The six levels ran in two streams side by side (A0, B0 and C0 in one, the grade, the
derivative and E1 in the other), and ``make signoff`` took 98 minutes; the hand-off views of the six
levels took 2 minutes more. ``runs/023-release-excerpt.txt`` holds the verdict lines, E1's items and
excerpts of its metal-only check and binding report.

.. list-table::
   :header-rows: 1
   :widths: 24 20 12 44

   * - level
     - verdict
     - checks
     - figures
   * - ``oder_btq`` (A0)
     - SIGNOFF PASS
     - 29
     - setup +32.6 ps, hold +11.0 ps at FF, 102.36 mW, as run 010
   * - ``oder_btq_b0``
     - SIGNOFF PASS
     - 30
     - setup +32.6 ps, hold +6.1 ps at FF, as run 012
   * - ``oder_btq_1g``
     - SIGNOFF PASS
     - 29
     - setup +35.1 ps at 1000 ps, hold +12.8 ps at FF, as run 012
   * - ``oder_btq_c0``
     - SIGNOFF PASS
     - 30
     - setup +32.6 ps, hold +5.9 ps at FF; 358 cells added, 242 removed, as run 016
   * - ``oder_btq_compact``
     - SIGNOFF PASS
     - 29
     - setup +85.3 ps, hold +8.0 ps at FF, 102.51 mW, as run 021
   * - ``oder_btq_compact_e1``
     - SIGNOFF PASS
     - 30
     - setup +85.3 ps, hold +8.3 ps at FF, 111.5 ps transition, IR 1.59% and 1.40%, 102.51 mW

Every level counted its lock check, which release 1.3's A0 and B0 runs had not, since its lock folder
was placed beside the clone only after they started. Every own check of every level passed, and
``build/signoff/verdicts.txt`` reads SIGNOFF PASS with own checks passed for all six. The record
checks compared each level with ``runs/signoff.csv`` and passed.

The released levels are unchanged. The final DEF of A0, B0, the grade and C0 equals release 1.3's
byte for byte (clone of run 019), and C0's list of changes equals run 016's. Their 32 content stamps
(the 14 stages of A0 and of the grade, C0's synthesis, the B0 ECO, and C0's edit and route) are
identical to the stamps of the release 1.3 clone, file for file. The derivative's final DEF equals run
021's and E1's equals run 022's.

E1 (``make signoff-e1`` within the release): SIGNOFF PASS with 30 checks, frozen among them (no cell,
clock-tree cell, port, pin or outline changed against the derivative, with the spare flop as the one
listed added sink), coverage 100% of lines and 99.72% of branches, 29 of 30 and 18 of 20 mutants
caught, all twelve runs on E1's RTL and in gatesim on the synthesized and routed netlists. Its own
checks: floorplan, scan shift through 16 chains, clock at SS, TT and FF with the added sink, SLVT,
hold buffers, four-state reset simulation, the proof of the routed netlist against E1's RTL, the
metal-only comparison (18 layers below M1 XOR-empty, mask count 10: V1 to M6) and the frozen except
list.

``make handoff`` wrote and read back the views of the six levels, and its comparisons passed: B0's
and the grade's pin order and abstract equal A0's, C0's equal B0's, the derivative's signal pins
stand in A0's order along A0's edges, and E1's pin order, abstract and outline equal the
derivative's.

The bad-input targets each failed their bad inputs as they must: ``handoff-frozen-bad``,
``grade-checks-bad``, ``c0-design-bad``, ``c0-frozen-except-bad``, ``compact-checks-bad``,
``congestion-map-bad``, ``c0-bench-bad``, ``metal-only-bad``, ``spare-checks-bad`` and
``e1-bench-bad``.
