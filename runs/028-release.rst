028: release 1.6 run, hand-off failed
=====================================

The release 1.6 run was made at commit 7ab94bf and did not complete the release. A clean clone of
it, with the locked limits beside the checkout before
the first level started and an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release`` and
then ``make handoff``, and then every target that shows a check failing on a bad input. The eight
levels ran in two streams side by side (A0, B0, C0 and the next base in one, the grade, the
derivative, E1 and the wide derivative in the other), and ``make signoff`` took 271 minutes, of
which the first 47 shared the machine with a CI run on a clean clone of the same commit, so each
level took about an hour where release 1.5's took about 40 minutes. ``make
handoff`` took 7 minutes more and failed on the wide derivative's pin order, as below. ``runs/028-release-excerpt.txt`` holds the
verdict lines, the wide derivative's items, its power by group against the next base and its gated
clock pins.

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
     - setup +85.3 ps, hold +8.3 ps at FF, 102.51 mW, as run 022
   * - ``oder_btq_compact_lp``
     - SIGNOFF PASS
     - 29
     - setup +93.4 ps, hold +10.1 ps at FF, 76.72 mW, as run 025
   * - ``oder_btq_wide``
     - SIGNOFF PASS
     - 29
     - setup +79.1 ps, hold +12.8 ps at FF, 102.1 ps transition, IR 1.03% and 1.06%, 76.85 mW, as run 027

Every level counted its lock check, every own check of every level passed, and
``build/signoff/verdicts.txt`` reads SIGNOFF PASS with own checks passed for all eight. The record
checks compared each level with ``runs/signoff.csv`` and passed. The grade, C0, the derivative, E1,
the next base and the wide derivative gave their recorded figures exactly, and A0 and B0 gave the
figures of every release since 1.0, within the tolerance of their older records.

The released levels were checked unchanged by their final DEFs. Before the code changes of this
release were committed, two clean clones built all eight final DEFs, one of the commit before them
(931416f) and one with them applied, and every file was byte-identical between the two. The seven
released ones also matched a clean build of release 1.5's code (5432370). The release run built them
a third time, and the hashes at the end of ``runs/028-release-excerpt.txt`` are those again, the
wide derivative's the same as run 027's.

The wide derivative (``make signoff-wide`` within the release): SIGNOFF PASS with 29 checks, among
them the outline goals (29,041 um2, width over height 2.0027) and the power goal at 76.845 mW (at
most 85 mW), 0 pins over the 120 ps transition limit (worst 102.1 ps), static IR 1.03% on VDD and
1.06% on VSS, and all twelve runs on the level's RTL and in gatesim on the synthesized and routed
netlists. Its own checks passed: floorplan (die, pin edges, layers and order, macro orientations
and track phase), scan shift through 16 chains, clock at SS, TT and FF over every sink, the 24
gated macro clock pins at each corner, SLVT, hold buffers, four-state reset simulation, and the
proof of the routed netlist against the next base's RTL. After both streams, its power by group
against the next base's release run (``make power-groups-wide``) gave 76.845 mW against 76.723 mW.
The macros and the 24 gated clock pins draw the same, and the difference is 0.136 mW more in
combinational logic and 0.016 mW more macro pin switching on the longer wires of the wide outline,
0.006 mW more in registers, less 0.037 mW in the clock tree. ``make wide-netlist`` found the level's netlist equal to the next
base's synthesis, byte for byte.

``make handoff`` wrote and read back the views of the eight levels, and every comparison of the
released levels passed: B0's and the grade's pin order and abstract equal A0's, C0's equal B0's, the
derivative's signal pins stand in A0's order along A0's edges, and E1's and the next base's pin
order, abstract and outline equal the derivative's. The wide derivative's views were written and
read back, and their edges and layers are the plan's (north 36 pins on M5 and M7, east none, south
940 on M5 and M7, west 118 on M4 and M6), but the plan check (``make handoff-wide-plan``) failed
with 29 misses, all in one bus::

  check_wide_views: MISS md_pc[14]: out of bit order in md_, md_pc is broken by other pins of the group
  ...
  check_wide_views: MISS md_pc[42]: out of bit order in md_, md_pc is broken by other pins of the group
  check_wide_views: FAIL, 29 misses

The pin step of the wide outline places the queue's outputs below table 1's lane channel, where
their buffers stand, and splits the queue's inputs by count between the spans west and east of it.
That split falls inside ``md_pc``, so bits 0 to 13 stand at x 16.3 to 18.0 um and bits 14 to 42
east of the channel, with ``md_id`` and ``md_ready`` between them. The check was last seen passing
in a separate build of an earlier layout, and ``make handoff`` was not run on run 027's final
layout, in which the queue's outputs had moved below the channel to fix their transition. The fix is to split the inputs at a bus
boundary, then lay the level out again, sign it off and make the release run again. Nothing was
changed after the failure, so release 1.5 stays the current release.

Fourteen bad-input targets each failed their bad inputs as they must: ``handoff-frozen-bad``,
``grade-checks-bad``, ``c0-design-bad``, ``c0-frozen-except-bad``, ``compact-checks-bad``,
``congestion-map-bad``, ``c0-bench-bad``, ``metal-only-bad``, ``spare-checks-bad``,
``e1-bench-bad``, ``lp-bench-bad``, ``macro-duty-bad``, ``wide-floorplan-bad`` and
``lp-gated-clock-pins-bad``. ``handoff-wide-bad`` failed as a target, because it wants the plan
check to fail on the moved ``clk`` alone, and on these views the check also lists the 29 ``md_pc``
misses (30 misses in the east copy).

``doc/layout_wide_regions.png`` shows the placed cells of the wide derivative with the regions of its
floorplan study outlined. It was drawn by ``make wide-regions-picture`` from run 027's final DEF,
which this release rebuilt byte for byte. The marked pictures of C0, E1 and the next base were drawn
again at the same time from their final DEFs, which are byte-identical to this release's, because
the viewer's margin of about 5 um round the die had put every mark off its cell by up to 5%.
