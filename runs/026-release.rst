026: release 1.5
================

Release 1.5 is commit 0c34a00. A clean clone of it, with the locked limits beside the checkout before
the first level started and an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release`` and
then ``make handoff``, and then every target that shows a check failing on a bad input. The seven
levels ran in two streams side by side (A0, B0, C0 and the next base in one, the grade, the
derivative and E1 in the other), and ``make signoff`` took 155 minutes; the hand-off views of the
seven levels took 4 minutes more. ``runs/026-release-excerpt.txt`` holds the verdict lines, the next
base's items with its power by group, and its gated clock pins.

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
     - setup +32.6 ps, hold +11.0 ps at FF, 102.36 mW, as run 023
   * - ``oder_btq_b0``
     - SIGNOFF PASS
     - 30
     - setup +32.6 ps, hold +6.1 ps at FF, as run 023
   * - ``oder_btq_1g``
     - SIGNOFF PASS
     - 29
     - setup +35.1 ps at 1000 ps, hold +12.8 ps at FF, as run 023
   * - ``oder_btq_c0``
     - SIGNOFF PASS
     - 30
     - setup +32.6 ps, hold +5.9 ps at FF, as run 023
   * - ``oder_btq_compact``
     - SIGNOFF PASS
     - 29
     - setup +85.3 ps, hold +8.0 ps at FF, 102.51 mW, as run 021
   * - ``oder_btq_compact_e1``
     - SIGNOFF PASS
     - 30
     - setup +85.3 ps, hold +8.3 ps at FF, 102.51 mW, as its recorded run (run 022)
   * - ``oder_btq_compact_lp``
     - SIGNOFF PASS
     - 29
     - setup +93.4 ps, hold +10.1 ps at FF, 90.9 ps transition, IR 1.18% and 1.04%, 76.72 mW,
       as run 025

Every level counted its lock check, every own check of every level passed, and
``build/signoff/verdicts.txt`` reads SIGNOFF PASS with own checks passed for all seven. The record
checks compared each level with ``runs/signoff.csv`` and passed. The grade, C0, the derivative, E1
and the next base gave their recorded figures exactly, and A0 and B0 gave the figures of every
release since 1.0, within the tolerance of their older records.

The release 1.4 clone (run 023) was not kept on this machine, so the released levels' stamps and
final DEF files were not compared with it file for file. What was compared instead is their inputs:
in a clone of release 1.4's commit 84754e6 and in this one, ``make -p`` lists the same
prerequisites for every stage stamp of A0, the grade, C0's synthesis and the derivative, and for
every rule of the B0, C0 and E1 ECOs, and each listed file is the same in both except
``scripts/eco_spares.py``, which E1's binding reads. Its two mends after release 1.4 left E1's
binding byte for byte as it was. The derivative's, E1's and the next base's final DEF files are
byte-identical to those of runs 021, 022 and 025 as rebuilt before this release from commit
58fbe1e.

The next base (``make signoff-lp`` within the release): SIGNOFF PASS with 29 checks, among them the
power goal at 76.723 mW (at most 85 mW), coverage 100% of lines and 99.72% of branches, 29 of 30 and
18 of 20 mutants caught, and all twelve runs on the level's RTL and in gatesim on the synthesized and
routed netlists. Its own checks passed: floorplan, scan shift through 16 chains, clock at SS, TT and
FF over every sink, the 24 gated macro clock pins at each corner (72 lines), SLVT, hold buffers,
four-state reset simulation, and the proof of the routed netlist against the level's RTL. Its power
by group against the derivative's release run (``make power-groups-lp``, run after both streams):
the 24 clock pins draw 29.21 mW against 54.90 mW, and the total is 76.72 mW against 102.51 mW, each
pin toggling at its RTL duty.

``make handoff`` wrote and read back the views of the seven levels, and its comparisons passed: B0's
and the grade's pin order and abstract equal A0's, C0's equal B0's, the derivative's signal pins
stand in A0's order along A0's edges, and E1's and the next base's pin order, abstract and outline
equal the derivative's.

The bad-input targets each failed their bad inputs as they must: ``handoff-frozen-bad``,
``grade-checks-bad``, ``c0-design-bad``, ``c0-frozen-except-bad``, ``compact-checks-bad``,
``congestion-map-bad``, ``c0-bench-bad``, ``metal-only-bad``, ``spare-checks-bad``,
``e1-bench-bad``, ``lp-bench-bad`` and ``macro-duty-bad``.

The picture ``doc/layout_lp.png`` was drawn from run 025's final DEF, which this release rebuilt byte
for byte.
