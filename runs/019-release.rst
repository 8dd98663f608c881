019: release 1.3
================

Release 1.3 is commit 992db5e. From a clean clone of that commit, with an empty ``HOME`` and an empty
build folder, ``make signoff SIGNOFF_FLAGS=--release`` built and signed off the five levels one after
the other in 156 minutes: A0 from the RTL to GDS, the B0 ECO on it, the 1.0 GHz grade from the RTL
to GDS, the C0 ECO on the routed B0 database (rebuilt from HEAD's scripts), and the compact
derivative from C0's netlist to GDS. ``make handoff`` then wrote and checked the views of the five
levels in 136 s.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - level
     - verdict
     - figures (sign-off)
   * - ``oder_btq`` (A0)
     - SIGNOFF PASS, 28 checks; own checks passed
     - setup +32.6 ps, hold +11.0 ps at FF, 102.36 mW, as run 014
   * - ``oder_btq_b0``
     - SIGNOFF PASS, 29 checks; own checks passed
     - setup +32.6 ps, hold +6.1 ps at FF, 102.41 mW, as run 014
   * - ``oder_btq_1g``
     - SIGNOFF PASS, 29 checks; own checks passed
     - setup +35.1 ps, hold +12.8 ps at FF, 120.19 mW, as run 014
   * - ``oder_btq_c0``
     - SIGNOFF PASS, 30 checks; own checks passed
     - setup +32.6 ps, hold +5.9 ps at FF, 102.43 mW; 358 cells added, 242 removed, 714 nets
       rerouted, the same list of changes as run 016
   * - ``oder_btq_compact``
     - SIGNOFF PASS, 29 checks; own checks passed
     - setup +82.5 ps, hold +15.4 ps at FF, IR 1.59% and 1.40%, 102.58 mW, 29,061 um2; the same
       figures as run 018, and a final DEF equal byte for byte to run 018's

Each run was a release run, with nothing pending. The ``record`` check of every level compared its
figures with ``runs/signoff.csv`` and passed. The lock folder was not beside the clean clone when
the A0 and B0 runs started, so their ``lock`` checks were not applicable; it was there from the
grade's run on, where ``lock`` passed, and ``signoff run --only lock`` of A0 and of B0 in the same
clone afterwards passed too. ``runs/019-release-excerpt.txt`` holds the verdict lines and the
derivative's main items.

After the sign-off, in the same clone:

.. code-block:: text

   make handoff                 five levels written and read back; pin order and abstract of B0 and
                                of the grade equal A0's, C0's equal B0's; the derivative's 1,094
                                signal pins on A0's edges in A0's order
   make handoff-frozen-bad      PASS: the comparison failed on clk moved in the pin order and in the
                                abstract, and the order comparison on clk moved along its edge
   make grade-checks-bad        PASS: both checks failed on their bad inputs
   make c0-design-bad           PASS: the check failed on the released bench top
   make c0-frozen-except-bad    PASS: the check failed on a list with one cell more
   make compact-checks-bad      PASS: the floorplan check failed on settings that aim at 66%
   make congestion-map-bad      PASS: the map failed on a database before global routing
   make c0-bench-bad            PASS: the bench failed on the description without the include folder
   make c0-bench                11 passed, 0 failed

The released C0 is now HEAD's: its changes are those of run 016 (358 added, 242 removed), not release
1.2's (357 added). ``doc/layout.png`` and ``doc/layout_compact.png`` show A0 and the derivative at one
scale (600 and 531 px for dies of 272.43 and 241.11 um).

CI passed on a clean clone of 992db5e before the release run (24 steps, 943 s).

Not checked in this run: the sign-off DRC deck runs on a sample of each die's windows, as at every
level, and the SRAM views are typical only, so timing, power and IR figures that involve them are
estimates.
