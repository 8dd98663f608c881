010: release 1.0
================

Release 1.0 is commit 6511006. From a fresh clone of that commit, with ``build/`` linked to an
empty folder under ``/var/cache`` and ``HOME`` empty, we ran in turn:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``
     - A0 SIGNOFF PASS (29 checks), B0 SIGNOFF PASS (30 checks), every own check and the B0
       equivalence passed
     - 56 min
   * - ``make handoff``
     - the views of both levels written and read back (1,096 ports, 1,096 LEF pins, 2,152 arc
       sets at each corner, 1,119 pin-order rows), B0's pin order and abstract equal to A0's
     - 40 s
   * - ``signoff run signoff/oder_btq.toml --release``
     - SIGNOFF PASS, 29 checks
     - 22 min
   * - ``signoff run signoff/oder_btq_b0.toml --release``
     - SIGNOFF PASS, 30 checks
     - 25 min
   * - ``make model``
     - the three model checks without an error (57 s, 105 s on four threads and 76 s)
     - 4 min
   * - ``make unit-size``, ``make handoff-frozen-bad``
     - the counts of run 009 again; the comparison failed on ``clk`` moved in the pin order and
       in the abstract, as it should
     - 13 s
   * - ``bash tests/run_bench.sh``, ``make bench``
     - all ten testbench runs pass in Verilator and in the simulator
     - 57 s
   * - ``python3 -m pytest -q model``
     - the reference model's tests pass
     - 6 s
   * - ``bash .ci/run``
     - 7 passed, 0 failed, with the early runs of both levels
     - 8 min

Each report marks its run as a release run. Nothing was pending at either level, so the release
bars had nothing open to refuse. The figures
of every check equal those of the second attempt of run 008 (commit d51f400), which the commits
between left untouched: they added the simulator's testbench target and documents. A first
release run at commit d51f400 had passed ``--release`` on A0 when it was stopped, so that the
release would hold that target too.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - setup WNS, func, SS
     - +32.6 ps
     - +32.6 ps
   * - hold WNS, FF
     - +11.0 ps (5 ps uncertainty)
     - +6.1 ps (10 ps uncertainty)
   * - worst data transition, SS
     - 140.7 ps (limit 160)
     - 105.8 ps (limit 120)
   * - static IR drop, VDD and VSS
     - 1.77%, 1.20%
     - 1.77%, 1.20%
   * - clock insertion, skew and transition at SS
     - 302.9, 66.3 and 67.8 ps
     - the same
   * - placed cells, cell area
     - 59,109, 8,376 um2
     - 59,784, 8,425 um2
   * - power
     - 102.4 mW
     - 102.4 mW
   * - coverage, mutants
     - 100% and 99.72%, 29 of 30 and 18 of 20
     - the same

Excerpts of the release reports are in ``runs/010-release-excerpt.txt``.
