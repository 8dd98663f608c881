030: every level laid out again from the mended RTL, and recorded sign-off
==========================================================================

The two RTL mends of run 029 change the netlist of every level, so every level was laid out again from
commit 49201fe's RTL by its own make targets, with no step run by hand, and signed off with ``make
signoff-LEVEL SIGNOFF_FLAGS=--record`` in two or three streams side by side. The layouts below are
those of commit b70e6cd. A clean clone of that commit rebuilt all eight final DEFs, and each equals,
byte for byte, the DEF that the level's recorded sign-off run read (hashes at the end).

Four runs failed first, and each was mended at its cause before the level was signed off again.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - level
     - first run
     - mend
   * - A0 (with B0 and C0)
     - SIGNOFF PASS, but A0's die came out 136.188 um wide where the released die is 136.242 um,
       since the floorplan sized it again from 46,736 cells. 79 north pins moved by up to 0.064 um,
       and the hand-off comparison with the grade, which keeps the released outline, could not pass.
     - A0 and the compact derivative keep their released dies (commit ec85645). A0 starts at 52.99%
       in it. A0, B0 and C0 were laid out and signed off again.
   * - the 1.0 GHz grade
     - SIGNOFF PASS, own clock check failed: one leaf net fed eight of the 24 SRAM clock buffers
       across four lanes, and the last saw 93.0 ps of clock transition at SS against 80 ps.
     - At most two SRAM buffers on one tree net for the grade (commit c34abf4). Worst clock
       transition 64.8 ps at SS on the rebuilt layout before its second run.
   * - C0
     - The edit was not proved in four rounds: 15 registers differed in every round.
     - The patch stopped at a B0 net that agreed with C0's "not reset" on all 32,768 patterns but
       also held a CSR write decode that no pattern set. Such routed nets are no longer matches
       (commit 3a0a3a3). The edit is proved in the second round.
   * - E1
     - SIGNOFF FAIL on transition: 4 pins over at SS, worst ``spare_c089_nor1/B`` at 124.4 ps
       against 120 ps, on the QN of ``u_apb.wdata_q[0]``.
     - Write data bit 0 reaches the AGE_CMD write term through a spare buffer (commit 5291e72).

Results
-------

Every figure is from the level's last recorded run. ``runs/signoff.csv`` holds their main figures.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 58

   * - level
     - verdict
     - checks
     - figures
   * - ``oder_btq`` (A0)
     - SIGNOFF PASS
     - 28
     - setup +43.7 ps, hold +4.1 ps at FF (5 ps uncertainty), 102.71 mW, IR 1.77% and 1.20%
   * - ``oder_btq_b0``
     - SIGNOFF PASS
     - 29
     - setup +43.7 ps, hold +5.3 ps at FF, 102.78 mW
   * - ``oder_btq_1g``
     - SIGNOFF PASS
     - 28
     - setup +34.4 ps at 1000 ps, hold +3.5 ps at FF, 120.54 mW, IR 2.08%
   * - ``oder_btq_c0``
     - SIGNOFF PASS
     - 29
     - setup +22.1 ps, hold +5.2 ps at FF, 102.79 mW
   * - ``oder_btq_compact``
     - SIGNOFF PASS
     - 28
     - setup +68.1 ps, hold +12.5 ps at FF, 102.85 mW, IR 1.59%
   * - ``oder_btq_compact_e1``
     - SIGNOFF PASS
     - 29
     - setup +67.9 ps, hold +12.5 ps at FF, 102.85 mW
   * - ``oder_btq_compact_lp``
     - SIGNOFF PASS
     - 28
     - setup +40.6 ps, hold +15.4 ps at FF, 79.01 mW, IR 1.24%
   * - ``oder_btq_wide``
     - SIGNOFF PASS
     - 28
     - setup +81.4 ps, hold +3.0 ps at FF, 79.26 mW, IR 1.11%

Every run passed its lock check against the locked limits beside the checkout, and every level
recorded its figures. All eight measured the workload at 0.80586 trained blocks a cycle
(8,202 blocks in 10,178 cycles), the grade 0.80597, where the earlier RTL gave 0.72405. Coverage is
100% of lines and 99.72% of branches, and 29 of 30 and 18 of 20 mutants are caught, at every level.

Own checks
----------

Each level's ``make signoff-LEVEL`` ran its own checks after sign-off, and every one passed in the
level's last run: the floorplan check, the scan shift through 16 chains, the clock check at SS, TT
and FF over every sink, the SLVT share, the hold-buffer share, the four-state reset simulation of
the RTL and the routed netlist, and the proof of the routed netlist against the level's RTL, with the
ECO levels' change reports, C0's frozen-layout exceptions, E1's metal-only check and the gated clock
pins of the next base and the wide derivative. The power by group (``make power-groups-lp`` and
``make power-groups-wide``): the next base draws 79.005 mW against the derivative's 102.851 mW, its
24 clock pins 31.073 mW against 54.898 mW, and the wide derivative 79.264 mW against the next base,
+0.259 mW with the clock pins equal. The clock pins draw more than the 29.21 mW of run 025, because
training is busier on the mended RTL. ``make wide-netlist`` finds the wide netlist equal to the
next base's synthesis.

CI passed on clean clones of 6b86ba8, the RTL mends, and of b70e6cd, the last code commit, with 50
steps in 1653 s and 1600 s while sign-off runs shared the machine.

The bad-input targets were run in the clean clone of b70e6cd and each failed its bad input as it
must: ``grade-checks-bad``, ``c0-design-bad``, ``c0-frozen-except-bad``, ``compact-checks-bad``,
``congestion-map-bad``, ``c0-bench-bad``, ``metal-only-bad``, ``spare-checks-bad``,
``e1-bench-bad``, ``lp-bench-bad``, ``macro-duty-bad`` and ``wide-floorplan-bad``.
``lp-gated-clock-pins-bad`` needs the clock check's reports, which only a sign-off run writes, so it
failed there on the missing report; on the reports of the next base's recorded run it failed both
bad settings as it must.

Hand-off and views
------------------

In the clean clone of b70e6cd, ``make handoff`` wrote and read back the views of all eight levels and
passed: B0's and the grade's pin order, abstract and outline equal A0's, C0's equal B0's, the derivative's pins
stand in A0's order along A0's edges, E1's and the next base's views equal the derivative's, and the
wide derivative's pins stand on their planned edges and layers in bit order (``md_pc`` whole, since
commit 8a6c8b7). ``make handoff-frozen-bad`` and ``make handoff-wide-bad`` failed their bad inputs as
they must. A0's and the derivative's views were also compared with those of release 1.5, rebuilt
from a clean clone of 0c34a00: pin order (1,119 and 1,116 rows), abstract (1,096 pins, 14
obstruction shapes) and outline are equal, so the core's floorplan needs no change.

Not run
-------

The release run of these layouts (release 1.6) was not made. The derivative's region report, the
grade's path classes and the next base's gate-enable report were not run again.

Final DEFs of the clean clone of b70e6cd (sha256, first 16 digits), each equal to the DEF of the
level's recorded run:

.. code-block:: text

   fa7edc61b2250a46  build/flow/final.def
   316662b3f0facf2d  build/flow_1g/final.def
   4ad683904d80982b  build/flow_b0/final.def
   f6bff3e11f65cfcd  build/flow_c0/final.def
   0fa93b75f101da51  build/flow_compact/final.def
   a7f408728fd8f43f  build/flow_e1/final.def
   5ff82ead18bc66f4  build/flow_lp/final.def
   ae7172c69c85c725  build/flow_wide/final.def
