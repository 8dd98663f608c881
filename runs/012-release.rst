012: release 1.1
================

Release 1.1 is commit f055c68. It adds the 1.0 GHz speed grade, ``oder_btq_1g``, as a third level
beside A0 and B0, which are unchanged. From a fresh clone of that commit, with ``build/`` linked to
an empty folder under ``/var/cache`` and ``HOME`` empty, we ran in turn:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - A0 SIGNOFF PASS (29 checks), B0 SIGNOFF PASS (30 checks), grade SIGNOFF PASS (29
       checks), each a release run (``signoff run ... --release``), with every own check of
       each level and the B0 equivalence
     - 75 min
   * - ``make handoff``
     - the views of the three levels written and read back (1,096 ports, 1,096 LEF pins, 2,152
       arc sets at each corner, 1,119 pin-order rows); the pin order and abstract of B0 and of
       the grade equal to A0's
     - 89 s
   * - ``make handoff-frozen-bad``, ``make grade-checks-bad``
     - the frozen-view comparison failed on ``clk`` moved in the pin order and in the abstract,
       the floorplan check on a die 0.27 um taller than the released outline, and the
       description check on A0's period, as each should
     - 11 s
   * - ``bash .ci/run``
     - 13 passed, 0 failed
     - 10 min

Running ``make signoff`` with the release flag makes each level's sign-off run a release run, so
the three ``signoff run --release`` runs are the ones of ``make signoff`` and were not repeated
after ``make handoff``; the hand-off views are written from the databases that they signed off.
Nothing is pending at any level, so the release bars had nothing open to refuse. The figures of
A0 and B0 equal those of run 008 and run 010, and those of the grade equal its recorded run in run
011; the record check compared each level's main figures with ``runs/signoff.csv`` and passed. At
commit e536f7a, ``make final b0`` in a build folder that held release 1.0's A0 and B0 databases
reran no stage: the grade changed no content of their inputs.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
     - grade
   * - clock
     - 1176 ps
     - 1176 ps
     - 1000 ps
   * - setup WNS, func, SS
     - +32.6 ps
     - +32.6 ps
     - +35.1 ps
   * - hold WNS, FF
     - +11.0 ps (5 ps uncertainty)
     - +6.1 ps (10 ps)
     - +12.8 ps (10 ps)
   * - worst data transition, SS
     - 140.7 ps (limit 160)
     - 105.8 ps (limit 120)
     - 104.6 ps (limit 120)
   * - static IR drop, VDD and VSS
     - 1.77%, 1.20%
     - 1.77%, 1.20%
     - 2.07%, 1.41%
   * - clock insertion, skew and transition at SS (own check)
     - 302.9, 66.3 and 67.8 ps
     - the same
     - 298.8, 60.7 and 66.8 ps
   * - port skew, ``clk``, SS
     - 29.4 ps
     - 29.4 ps
     - 18.7 ps
   * - placed cells, cell area
     - 59,109, 8,376 um2
     - 59,784, 8,425 um2
     - 65,475, 8,919 um2
   * - threshold mix (flow report)
     - 97.7% RVT, 1.7% LVT, 0.6% SLVT
     - 97.7% RVT, 1.7% LVT, 0.6% SLVT
     - 87.2% RVT, 12.2% LVT, 0.6% SLVT
   * - hold buffers (own check)
     - 3.67%
     - 3.66%
     - 5.25%
   * - power on the workload, TT
     - 102.4 mW
     - 102.4 mW
     - 120.2 mW
   * - training rate
     - 0.72405
     - 0.72405
     - 0.72378
   * - coverage, mutants
     - 100% and 99.72%, 29 of 30 and 18 of 20
     - the same
     - the same

The layout picture of the grade, ``doc/layout_1g.png``, and its placement, ``doc/placement_1g.png``,
are drawn from this run's grade database by ``make grade-pictures``. ``runs/012-release-excerpt.txt``
holds the verdict lines and main figures of the three sign-off reports.
