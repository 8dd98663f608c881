014: release 1.2
================

Release 1.2 is commit ffb502c. It adds C0, ``oder_btq_c0``, the functional ECO on the routed B0
database that adds ``TABLE_CTRL``, as a fourth level beside A0, B0 and the 1.0 GHz grade, which are
unchanged. From a fresh clone of that commit, with ``build/`` linked to an empty folder under
``/var/cache`` and ``HOME`` empty, we ran in turn:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - A0 SIGNOFF PASS (29 checks), B0 SIGNOFF PASS (30), grade SIGNOFF PASS (29), C0 SIGNOFF
       PASS (30), each a release run, with every own check of each level, the B0 equivalence
       with A0 and C0's proofs of its edit and of its routed netlist against the patched RTL
     - 125 min
   * - ``make handoff``
     - the views of the four levels written and read back (1,096 ports, 1,096 LEF pins, 2,152 arc
       sets at each corner, 1,119 pin-order rows); the pin order and abstract of B0 and of the
       grade equal to A0's, and C0's equal to B0's
     - 80 s
   * - ``make handoff-frozen-bad``, ``make grade-checks-bad``, ``make c0-design-bad``,
       ``make c0-frozen-except-bad``
     - the frozen-view comparison failed on ``clk`` moved, the grade's floorplan and description
       checks on their bad inputs, C0's description check on the released bench top, and the
       frozen except check on a list with one cell more, as each should
     - 10 s

The C0 edit took the same two rounds as in run 013, and C0 came out with the same counts: 357
cells added, 242 removed, none moved or resized, 714 nets rerouted by the ECO's sessions (999 by
sign-off's count). The removed cells and the added sinks were the same, so the committed except
list held, but four copied cells read other B0 nets of equal value than in run 013. The patch
script then depended on Python's string hash order, which changes from run to run; commit 71de8c6
mends that, after this release (run 015). The record check compared every level's main figures
with ``runs/signoff.csv`` and passed. Nothing is pending at any level.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
     - grade
     - C0
   * - clock
     - 1176 ps
     - 1176 ps
     - 1000 ps
     - 1176 ps
   * - setup WNS, func, SS
     - +32.6 ps
     - +32.6 ps
     - +35.1 ps
     - +32.6 ps
   * - hold WNS, FF
     - +11.0 ps (5 ps uncertainty)
     - +6.1 ps (10 ps)
     - +12.8 ps (10 ps)
     - +5.9 ps (10 ps)
   * - worst data transition, SS
     - 140.7 ps (limit 160)
     - 105.8 ps (limit 120)
     - 104.6 ps (limit 120)
     - 113.4 ps (limit 120)
   * - static IR drop, VDD and VSS
     - 1.77%, 1.20%
     - 1.77%, 1.20%
     - 2.07%, 1.41%
     - 1.77%, 1.20%
   * - port skew, ``clk``, SS
     - 29.4 ps
     - 29.4 ps
     - 18.7 ps
     - 29.3 ps
   * - placed cells, cell area
     - 59,109, 8,376 um2
     - 59,784, 8,425 um2
     - 65,475, 8,919 um2
     - 59,899, 8,437 um2
   * - power on the workload, TT
     - 102.4 mW
     - 102.4 mW
     - 120.2 mW
     - 102.4 mW
   * - training rate
     - 0.72405
     - 0.72405
     - 0.72378
     - 0.72405
   * - coverage, mutants
     - 100% and 99.72%, 29 of 30 and 18 of 20
     - the same
     - the same
     - the same, on the patched RTL

C0's three surviving mutants are the released ones (the AGING_PERIOD bit-8 compare and the two
lost resets that only a reset shorter than the interface allows would show), drawn from the
patched RTL. ``runs/014-release-excerpt.txt`` holds the verdict lines of the four sign-off reports
and C0's main figures. ``doc/layout_c0.png`` is drawn by ``make c0-picture`` from this run's C0
database, with the 357 added cells outlined.
