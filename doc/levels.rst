Sign-off levels and releases
============================

Oder-BTQ is implemented flat in ASAP7 at 850 MHz (1176 ps), with seven tagged tables, 20 SRAM
macros and 46,736 synthesized cells (run 030), and it is signed off at eight levels. Each level has
its own sign-off configuration in ``signoff/``, and each run that decided something has a record in
``runs/``. The README gathers the main figures of every level in one table.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - level
     - sign-off name
     - what it is
   * - A0
     - ``oder_btq``
     - the routed block
   * - B0
     - ``oder_btq_b0``
     - a timing ECO on the A0 database
   * - the 1.0 GHz grade
     - ``oder_btq_1g``
     - the 1.0 GHz speed grade, built from the same RTL in the same outline and pins at a 1000 ps
       clock
   * - C0
     - ``oder_btq_c0``
     - a functional ECO on the routed B0 database that adds ``TABLE_CTRL``, a register that bars
       tagged tables from allocation
   * - the compact derivative
     - ``oder_btq_compact``
     - C0's function laid out from its own netlist in a die of 78% of A0's area at 68% starting
       utilization, with 125 clusters of spare cells
   * - E1
     - ``oder_btq_compact_e1``
     - a metal-only ECO on the derivative's routed database that adds ``AGE_CMD``, a register
       through which software asks for an aging sweep
   * - the next base
     - ``oder_btq_compact_lp``
     - the derivative's next base, E1's function with a clock gate in front of every SRAM clock
       pin, which brings the block's power on the workload from 102.9 to 79.0 mW (run 030)
   * - the wide derivative
     - ``oder_btq_wide``
     - the next base's netlist laid out in an outline twice as wide as tall, for a core that places
       the block below its fetch unit

Releases
--------

Release 1.5 is commit 0c34a00 (run 026). From a clean checkout of that commit, with the locked
limits beside it before the first level started, one ``make signoff SIGNOFF_FLAGS=--release``
rebuilt A0 from the RTL to GDS and applied the B0 and C0 ECOs to it, built the 1.0 GHz grade, built
the compact derivative with its spare cells, applied E1 to the derivative's routed database in metal
alone, and built the derivative's next base with its gated SRAM clocks. The seven sign-off runs were
release runs, and every one gave SIGNOFF PASS in both modes at SS, TT and FF, with its lock check and
every own check, in 155 minutes (the levels ran in two streams). ``make handoff`` then wrote and
checked the views of the seven levels, with E1's and the next base's pins and abstract equal to the
derivative's, and every bad-input target failed its bad input as it must.

CI passed on a clean clone of 58fbe1e (43 steps, 1636 s while two sign-off runs shared the
machine), and the commits from there to 0c34a00 add the picture target and documents. CI also
passed on a clean clone of 6165429, which moves two bench checks of CI into its second lane (43
steps, 1646 s). The commits after it change only documents and run records.

The release 1.6 run (run 028) has been made at commit 7ab94bf and did not complete the release.
From a clean checkout with the locked limits beside it, ``make signoff SIGNOFF_FLAGS=--release``
gave SIGNOFF PASS for all eight levels with every own check, in 271 minutes, and the seven released
levels' final DEFs equal release 1.5's byte for byte. ``make handoff`` then wrote the views of all
eight levels and passed every comparison of the released levels, but the check of the wide
derivative's pin order against its plan failed: ``md_pc`` is split into bits 0 to 13 west of table
1's lane channel and bits 14 to 42 east of it, with the queue outputs between them, where the
check wants each bus of a group to run unbroken along the edge. Release 1.5 therefore stays the current
release. CI passed on a clean clone of 7ab94bf (50 steps, 2810 s while both streams of the release
run shared the machine).

The RTL of release 1.5 is frozen at commit bdb1fd0, and every level of run 030 is laid out from the
mended RTL of commit 49201fe. C0's change to it is ``eco/c0_rtl.patch``, E1's is
``eco/e1_rtl.patch`` on top of it and the next base's is ``eco/lp_rtl.patch`` on top of E1's, each
applied to a copy, and E1's change in metal is ``eco/e1_gates.txt``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - release
     - commit
     - release run
     - levels signed off
   * - 1.0
     - 6511006
     - run 010
     - A0 and B0
   * - 1.1
     - f055c68
     - run 012
     - three, with the 1.0 GHz grade
   * - 1.2
     - ffb502c
     - run 014
     - four, with C0
   * - 1.3
     - 992db5e
     - run 019
     - five, with the compact derivative
   * - 1.4
     - 84754e6
     - run 023
     - six, with E1
   * - 1.5
     - 0c34a00
     - run 026
     - all seven, with the next base
   * - 1.6, not made
     - 7ab94bf
     - run 028
     - eight signed off, the wide derivative's hand-off pin order check failed

What is closed
--------------

* The specification, interface, design review table and integration notes, the reference model
  and the three model checks, and the full-size RTL and its testbench (ten runs, in Verilator and
  in the simulator).
* The constraints of both modes at each level, and the flow from RTL to GDS with the B0 ECO.
* The 1.0 GHz grade from the released RTL to GDS in the released outline and pins.
* The C0 functional ECO on the B0 database with its patches, new run, own checks and sign-off
  (runs 013, 015 and 016), and its eleven runs in the simulator from make (``make c0-bench``).
* The compact derivative at 68% to GDS, with its region budgets, congestion map, own checks and
  sign-off (runs 017 and 018), and since release 1.3 with its own synthesis of the kept copy, 125
  clusters of spare cells and its sign-off again (runs 020 and 021).
* E1, the metal-only ECO that adds ``AGE_CMD``, with its patches, new run and wrong variants, its dry
  run before the base was final (run 020), its binding, edit and incremental route, its own checks
  with the metal-only comparison and its sign-off (runs 022 and 023).
* The derivative's next base with gated SRAM clocks, with its power study (run 024), its patch,
  gating assertions and wrong variants, its layout, own checks and recorded sign-off at 76.72 mW
  (run 025).
* The wide derivative with its plan, floorplan study, layout and recorded sign-off (run 027), and
  its release sign-off and power by group against the next base (run 028).
* The sign-off of the seven levels from one ``make signoff`` and the release 1.5 run (run 026), and
  the hand-off views of every level. The release 1.6 run (run 028) signed off all eight levels.
* The RTL mends of commit 49201fe with their tests and models (run 029), and all eight levels laid
  out again from it, each with a recorded sign-off run that passed and every own check passed (run
  030).

No sign-off item is pending at any level, so there is no ``signoff/pending``.

A0 and B0
---------

.. image:: layout.png
   :alt: routed A0 layout, table field in the south-west, queue macros in the north-west
   :height: 400

A0 is the routed block, and B0 is a timing ECO on its database with a hold uncertainty of 10 ps
and a data transition limit of 120 ps. Both are laid out from the RTL of commit 49201fe in the
released die, and every figure below comes from their recorded sign-off runs and own checks in run
030, on the layouts that commit b70e6cd builds (A0 unless the row names B0). Their hand-off views,
written in a clean clone of that commit, pass every comparison (run 030).

.. list-table::
   :header-rows: 1
   :widths: 30 18 32 20

   * - target
     - limit
     - result
     - from
   * - clock, setup at SS (func)
     - 1176 ps
     - +43.7 ps WNS (B0 +43.7 ps)
     - sign-off
   * - hold at every corner, both modes, 5 ps uncertainty
     - 0 ps
     - +4.1 ps WNS at FF
     - sign-off
   * - B0 hold at every corner, 10 ps uncertainty
     - 0 ps
     - +5.3 ps WNS at FF
     - B0 sign-off
   * - size
     - 48,000 cells planned, at most 72,000
     - 46,475 cells, buffers and ties aside (46,736 synthesized, 58,435 placed)
     - sign-off size check
   * - training rate (``test=workload``)
     - at least 0.66667
     - 0.80586
     - sign-off goal
   * - outline
     - at most 37,120 um2, aspect 1.98 to 2.02, 53% starting utilization
     - 136.24 x 272.43 um (37,116 um2, 1.9996), 52.99%
     - sign-off goals, floorplan check
   * - clock insertion and skew, every sink
     - 350 ps, 80 ps
     - 294.2 ps, 60.3 ps at SS
     - clock check
   * - clock transition
     - 80 ps (60 ps at TT in sign-off)
     - 75.8 ps at SS, at an SRAM clock buffer (44.2 ps at TT)
     - clock check (sign-off)
   * - port skew, ``clk``
     - 58.8 ps
     - 23.1 ps at SS
     - sign-off
   * - data transition
     - 160 ps (B0 120 ps)
     - 138.7 ps at SS (B0 103.9 ps)
     - sign-off
   * - static IR drop, feeds every 50 um on each M9 strap
     - 3%
     - 1.77% VDD, 1.20% VSS (B0 the same)
     - sign-off
   * - SLVT share
     - at most 28%
     - 0.7%
     - own check
   * - hold buffers
     - under 10% of cell area
     - 3.49% (B0 3.49%)
     - own check
   * - scan chains
     - 16, within 10%
     - 16 of 671 to 672 flops, shift passes on both levels
     - floorplan check, shift simulation
   * - lane channel density (R10)
     - near 55%
     - 47.7% to 55.1% after detailed placement
     - flow report
   * - DRC, LVS, router
     - no error beyond a stock block's
     - 0 markers, pass, 0 violations
     - sign-off
   * - coverage
     - 90% of lines and branches
     - 100%, 99.72%
     - sign-off
   * - mutants caught
     - 85% of 30, 70% of 20
     - 96.7% (29), 90% (18)
     - sign-off
   * - B0 instances added and moved
     - 3%, 2%
     - 1.10% (640), 0
     - B0 sign-off goals
   * - B0 pins, pin order and outline
     - equal to A0's
     - pin order, abstract and outline equal in the hand-off comparison
     - B0 sign-off frozen

Power on the workload is 102.71 mW at A0 and 102.78 mW at B0, 92.86 mW of it in the SRAMs.

Open at A0 and B0:

* B0 meets hold at FF with 5.3 ps to spare, from the fetch input ``pred_idx[59]`` to an index
  register of lane 7, and the core's flat timing may read less at the block's inner paths. A later
  ECO that needs more margin must raise the repair margin or mend that path by name. The grade
  keeps 3.5 ps.
* A0 meets hold at FF with 4.1 ps beyond its 5 ps uncertainty, on the scan input of a slot
  register of lane 1.

The 1.0 GHz grade
-----------------

.. image:: layout_1g.png
   :alt: routed layout of the 1.0 GHz grade, with the macros and pins where A0 has them
   :height: 400

The grade is built from the RTL of commit 49201fe at a 1000 ps clock, in A0's outline and with A0's
pins. Its settings, stage runner and steps are in ``flow/grade_1g/``, and its description
(design.json at 1.0 ns) is in ``designs/``. Its clock tree takes at most two SRAM clock buffers on
one tree net (commit c34abf4), since its first sign-off in run 030 passed the sign-off command but
failed the own clock check with 93.0 ps of clock transition at SS on an SRAM clock buffer's input
(``clkbuf_sram_11/A``) against 80 ps. Every figure below comes from its second recorded sign-off run
and own checks in run 030, on the layout that commit b70e6cd builds, but for the port budgets
inside the block, which the path classes gave on the layout of run 012 from the earlier RTL. Run
011 records how the margins were found.

.. list-table::
   :header-rows: 1
   :widths: 30 18 32 20

   * - target
     - limit
     - result
     - from
   * - clock, setup at SS (func)
     - 1000 ps
     - +34.4 ps WNS
     - sign-off
   * - hold at every corner, both modes, 10 ps uncertainty
     - 0 ps
     - +3.5 ps WNS at FF
     - sign-off
   * - port budgets: fetch in and out, retire in and ``ret_ready``
     - 530, 470 and 650 ps outside the block
     - met; inside the block 380.4 of 435 ps (fetch inputs), 375.5 of 495 ps (fetch outputs),
       256.0 of 315 ps (retire inputs), 197.7 of 315 ps (``ret_ready``) in run 012
     - sign-off slack; flow report
   * - size
     - 48,000 cells planned, at most 72,000
     - 46,922 cells, buffers and ties aside (47,180 synthesized, 65,907 placed)
     - sign-off size check
   * - training rate (``test=workload`` at 1.0 ns)
     - at least 0.66667
     - 0.80597
     - sign-off goal
   * - outline, pins and abstract
     - A0's: at most 37,120 um2, aspect 1.98 to 2.02; pins and abstract equal to A0's
     - 136.24 x 272.43 um (37,116 um2, 1.9996), 53.17% starting utilization; every pin at A0's
       place in both final DEFs, and pin order, abstract and outline equal in the hand-off comparison
     - sign-off goals, floorplan check, final DEFs
   * - clock insertion and skew, every sink
     - 350 ps, 80 ps
     - 285.4 ps, 57.5 ps at SS (220.2 and 40.9 at TT, 186.7 and 32.4 at FF)
     - clock check
   * - clock transition
     - 80 ps (60 ps at TT in sign-off)
     - 64.8 ps at SS, at an SRAM clock buffer (42.7 ps at TT)
     - clock check (sign-off)
   * - port skew, ``clk``
     - 50 ps
     - 21.9 ps at SS
     - sign-off
   * - data transition
     - 120 ps
     - 105.5 ps at SS
     - sign-off
   * - static IR drop, feeds every 50 um on each M9 strap, SRAMs at 2.35 and 1.41 mW
     - 3%
     - 2.08% VDD, 1.41% VSS
     - sign-off
   * - SLVT share
     - at most 28%
     - 0.6% (9.7% LVT, 89.7% RVT)
     - own check, flow report
   * - hold buffers
     - under 10% of cell area
     - 5.49%
     - own check
   * - scan chains
     - 16, within 10%
     - 16 of 671 to 672 flops, shift passes
     - floorplan check, shift simulation
   * - four-state reset simulation
     - passes on the RTL and the routed netlist
     - passes
     - own check
   * - DRC, LVS, router
     - no error beyond a stock block's
     - 0 markers, pass, 0 violations
     - sign-off
   * - coverage, mutants
     - as A0
     - 100% and 99.72%; 29 of 30 and 18 of 20
     - sign-off
   * - power on the workload
     - recorded, no bound
     - 120.54 mW against A0's 102.71 mW (+17.4% for a 17.6% faster clock), 108.71 mW in the SRAMs;
       leakage 2.62 mW at TT against 2.61 mW
     - sign-off

Open at the grade:

* The grade meets hold at FF with 3.5 ps to spare, from ``md_uzero[3]`` to a queue input
  register (run 030).
* The grade's first sign-off in run 030 failed its own clock check (93.0 ps at SS and 80.2 ps at
  TT on ``clkbuf_sram_11/A``), where one leaf net of the tree fed eight of the 24 SRAM clock
  buffers across four lanes. With at most two such buffers a net the worst clock transition is
  64.8 ps at SS, and the second sign-off passed with every own check.
* The grade reuses A0's stage scripts through ``flow/grade_1g/stage.tcl``, which replaces the
  settings, the constraints file and the outline by wrapping three commands. A change to how an A0
  script reads its settings or constraints must keep those names, or the grade's stages stop with
  an error.

C0
--

.. image:: layout_c0.png
   :alt: C0 layout, placed cells only, with the cells that the ECO added outlined in red beside the training decode
   :height: 400

C0 is a functional ECO on the routed B0 database with B0's limits (1176 ps at SS, 10 ps hold
uncertainty, 120 ps data transition), and is measured against B0. Its ECO scripts are in ``flow/``,
its patches to copies of the RTL, testbench and model in ``eco/``, and its description (design.json
with the patched sources and the new run) in ``designs/``. Run 013 (``runs/013-c0-eco.rst``) records
how the ECO was made, and runs 015 and 016 the two fixes that make the patch reproducible. In run
030 the ECO was applied to B0 of the same run, on the RTL of commit 49201fe. The patch no longer
takes a routed net that the random patterns leave unexercised as the match where a copied cone
stops (commit 3a0a3a3), and its edit was proved in the second round, after the proof of the first
found the APB read data and response error to differ. Every figure below comes from C0's recorded
sign-off run and own checks in run 030, on the layout that commit b70e6cd builds, where every own
check passed, and B0's figures are those of the same run.

.. list-table::
   :header-rows: 1
   :widths: 28 24 30 18

   * - target
     - limit
     - result (B0 for comparison)
     - from
   * - cells added
     - at most 1% of B0's instances
     - 323 (0.55%): 267 cells of logic, 7 scan flops, 49 repair buffers
     - sign-off frozen and goals
   * - cells moved, resized, removed
     - at most 0.5% moved; removed only inside the replaced logic
     - 0 moved, 0 resized, 241 removed (B0 cells left without a load once their sinks took the
       patched logic, each listed with its reason)
     - sign-off frozen and goals
   * - nets rerouted
     - recorded
     - 661 by the ECO's two routing sessions, 944 by sign-off's count
     - ECO report, sign-off
   * - frozen against B0
     - macros, pins, pin order, outline, clock-tree cells and places
     - all kept; 7 added clock sinks listed
     - sign-off frozen
   * - setup at SS (func)
     - 1176 ps
     - +22.1 ps WNS (+43.7 ps)
     - sign-off
   * - hold at every corner, 10 ps uncertainty
     - 0 ps
     - +5.2 ps WNS at FF (+5.3 ps)
     - sign-off
   * - equivalence
     - C0 netlist equal to the patched synthesis, patched RTL equal to the C0 netlist
     - both proved
     - sign-off equiv and rtl
   * - clock insertion and skew, every sink
     - 350 ps, 80 ps
     - 294.7 ps, 60.7 ps at SS (229.9 and 45.5 at TT, 196.1 and 37.5 at FF)
     - clock check
   * - clock transition
     - 80 ps
     - 75.8 ps at SS, at an SRAM clock buffer as on B0
     - clock check
   * - data transition
     - 120 ps
     - 108.7 ps at SS (103.9 ps), at an input of a cell that the ECO added
     - sign-off
   * - scan chains
     - 16, within 10%, shift through every chain
     - 16 of 672 or 673 flops, shift passes
     - shift simulation
   * - SLVT share, hold buffers
     - at most 28%, under 10% of cell area
     - 0.7%, 3.48%
     - own checks
   * - four-state reset simulation
     - passes on the patched RTL and the C0 netlist
     - passes
     - own check
   * - testbench
     - the ten released runs unchanged and ``test=table_ctrl``, on the patched RTL and the C0
       netlist
     - all eleven pass on the patched RTL and on the synthesized and routed netlists
     - sign-off bench and gatesim
   * - coverage, mutants
     - as A0, on the patched RTL
     - 100% and 99.72%; 29 of 30 and 18 of 20
     - sign-off
   * - static IR drop, DRC, LVS, router
     - 3%; no error beyond a stock block's
     - 1.77% VDD, 1.20% VSS; 0 markers, pass, 0 violations
     - sign-off
   * - power on the workload
     - recorded, no bound
     - 102.79 mW (102.78 mW)
     - sign-off

Open at C0:

* C0's patch copies the whole allocation choice behind the bar (most of its 311 copied cells in
  run 013 and of its 267 in run 030) rather than adding one gate a table. Bar points on B0's candidacy nets were tried and dropped:
  T3's candidacy is spread over several B0 nets, and the proofs found those of T1 and T2 to
  differ on patterns that random simulation did not draw (run 013).
* Where several B0 nets carry the value that a copied C0 cell needs, the patch takes the first by
  name, not the nearest. In runs 015 and 016 that left setup at about -320 ps before repair,
  which sizing and buffering brought to +20.5 ps after extraction, and in run 030 -296.1 ps,
  brought to +13.1 ps in the ECO's own timing and +22.1 ps in sign-off.
* Three of C0's seven scan insertions add 80 to 160 um of scan wire, since the shortest chain
  at the time ran far from ``u_csr``. In runs 013 and 014 the worst data transition of C0,
  113.4 ps against the 120 ps limit, was at the end of one of them.
* The testbench covers "bits beyond ``NUM_TABLES`` read 0" only in the reference model's tests,
  since ``NUM_TABLES`` is 7, and it changes ``TABLE_CTRL`` only at quiet points, so the boundary
  of "blocks decoded after the write reached the core" is not probed cycle by cycle.

The compact derivative
----------------------

.. image:: layout_compact.png
   :alt: routed layout of the compact derivative at the scale of A0's picture, the same tile arrangement in a smaller die
   :height: 354

The derivative is signed off at B0's limits (1176 ps at SS, 10 ps hold uncertainty, 120 ps data
transition) with its own outline goals. Its base carries 125 clusters of spare cells (187.7 um2,
2.1% of the cells' area, no row point farther than 8.96 um from one) and its own synthesis of C0's
sources with E1's insertion nets kept (``eco/compact_keep.patch``). Its settings, stage runner and
steps, the spare cells among them, are in ``flow/compact/``, and its sign-off uses C0's
description. It is laid out from C0's sources on the RTL of commit 49201fe, and every figure below
comes from its recorded sign-off run and own checks in run 030, on the layout that commit b70e6cd
builds, where every own check passed. A0's figures of the same run follow in parentheses. The region
report was not run on this layout, so the region densities are those of run 021's layout on the
earlier RTL, and run 021 (``runs/021-compact-spares.rst``) records how the spares were added.

.. list-table::
   :header-rows: 1
   :widths: 27 23 28 22

   * - target
     - limit
     - result (A0 for comparison)
     - from
   * - die and starting utilization
     - at most 29,100 um2, aspect 1.98 to 2.02, 68%
     - 120.53 x 241.11 um, 29,061 um2 (37,116), 2.0004, 67.99% of the logic and 68.66% with the
       spares (52.99%)
     - sign-off goals, floorplan check
   * - utilization after routing
     - recorded
     - 74.2% of the core, cells and macros, with the spares (56.1%)
     - sign-off
   * - region density after detailed placement
     - the lanes near 55%, outside them recorded
     - lanes 56.2% (55.9%); queue channel 61.3%, north-east 53.9%, gap over the west column 54.5%,
       beside the queue 53.9%; 55.4% outside the lanes (27.0%), all with the spares (run 021)
     - region report
   * - setup at SS (func)
     - 1176 ps
     - +68.1 ps WNS (+43.7 ps)
     - sign-off
   * - hold at every corner, 10 ps uncertainty
     - 0 ps
     - +12.5 ps WNS at FF (B0 +5.3 ps)
     - sign-off
   * - data transition
     - 120 ps
     - 111.2 ps at SS (B0 103.9 ps)
     - sign-off
   * - clock insertion and skew, every sink
     - 350 ps, 80 ps
     - 259.3 ps, 35.9 ps at SS (199.6 and 26.1 at TT, 169.1 and 21.5 at FF); A0 294.2, 60.3
     - clock check
   * - clock transition
     - 80 ps (60 ps at TT in sign-off)
     - 59.0 ps at SS (44.3 ps at TT)
     - clock check (sign-off)
   * - port skew, ``clk``
     - 58.8 ps
     - 15.4 ps at SS (23.1 ps)
     - sign-off
   * - static IR drop, feeds every 50 um on each M9 strap
     - 3%
     - 1.59% VDD, 1.40% VSS (1.77%, 1.20%)
     - sign-off
   * - power on the workload
     - recorded against A0's
     - 102.85 mW (102.71 mW)
     - sign-off
   * - cells
     - 48,000 planned
     - 46,614, buffers and ties aside (46,879 synthesized, 66,546 placed with 1,875 spares)
     - sign-off size check
   * - hold buffers, SLVT share
     - under 10% of cell area, at most 28%
     - 5.26% (7,573 cells), 0.6%
     - own checks
   * - global-route overflow
     - none before detailed routing
     - 4 tracks on 4 gcell edges at the end of the first route (A0 none), none after the
       incremental route
     - router log, gcell count
   * - DRC, LVS, router
     - no error beyond a stock block's
     - 0 markers, pass, 0 violations
     - sign-off
   * - scan chains
     - 16, within 10%, shift through every chain
     - 16 of 672 or 673 flops, shift passes, the 125 spare flops counted apart on tie nets
     - floorplan check, shift simulation
   * - function
     - C0's eleven runs on the patched RTL and the synthesized and routed netlists; routed netlist
       equal to the patched RTL
     - all pass; proved
     - sign-off bench and gatesim, own proof
   * - four-state reset simulation
     - passes on the patched RTL and the routed netlist
     - passes
     - own check
   * - coverage, mutants
     - as A0, on the patched RTL
     - 100% and 99.72%; 29 of 30 and 18 of 20
     - sign-off
   * - pins
     - A0's sides, ``pred_`` beside their tile, ``clk`` at the north-east corner, M1 to M7
     - all 1,094 signal pins on A0's edges; ``clk`` 1.98 um from the corner; the order along
       them equals A0's in the hand-off comparison
     - floorplan check

Open at the derivative:

* The derivative's first global route ends its extra rounds with 4 tracks over on 4 gcell edges
  on M6 at the pin edge of the east queue words, whose read data leave westward into the queue
  channel and turn back east to the retire entries (A0's first route of run 030 is clear after its
  fifth round, and before the spares the derivative's overflowed by 1 in run 018). The incremental route after the repair leaves no
  gcell over capacity, and detailed routing is clean, but the structure stays. Only mirrored east
  words would remove it, which the tile's orientation rule does not allow.
* The derivative reuses A0's stage scripts through ``flow/compact/stage.tcl``, which wraps the
  settings and the constraints file as the grade's runner does, and its step after global routing
  repeats about fifteen lines of the grade's (the incremental session, hold and transition
  repair). The grade's file is one of its released stage inputs, so the two were not merged.
* The derivative's runner works around two of A0's released scripts rather than changing them. It
  sets the spare flops aside for the scan stitch and puts them back unchanged, and it leaves the
  spare flops' clock pins, by name, out of the landing checks' report of unclocked registers.
  ``make e1-checks`` repeats the floorplan and scan-shift commands of the ECO levels' shared checks
  with the derivative's settings and the used spare, which that shared recipe has no place for.
* The congestion map reads the router's gcell usage, which counts blockages, so its picture
  leaves out the gcells over the macros. The region report names units only where the flat
  netlist keeps their names, about 40% of the cells.

E1
--

.. image:: layout_e1.png
   :alt: E1 at the derivative's scale, placed cells only, with the 40 spare cells that E1 uses outlined in red in the north-east
   :height: 354

E1 is the metal-only ECO on the derivative's routed database, at the derivative's limits (B0's, with
the derivative's outline goals). It adds ``AGE_CMD`` at 0x044 and raises
``TABLE_CTRL.REVISION`` to 2. Its edit and ECO are in ``flow/e1/``, its patches in ``eco/`` and its
description (E1's sources and twelve runs) in ``designs/``. Run 022 (``runs/022-e1-eco.rst``)
records how the ECO was made. In run 030 it was applied to the derivative of the same run, on the
RTL of commit 49201fe. Its first sign-off there failed on transition (124.4 ps at SS against 120 ps
at the spare NOR2 of the ``AGE_CMD`` write term, ``spare_c089_nor1/B``, driven by the QN of
``u_apb.wdata_q[0]``), and write data bit 0 now reaches that gate through a spare buffer (commit
5291e72). Every figure below comes from its second recorded sign-off run and own checks in run 030,
on the layout that commit b70e6cd builds, where every own check passed. The derivative's figures
of the same run follow in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 27 23 28 22

   * - target
     - limit
     - result (the derivative)
     - from
   * - metal only against the derivative's routed database
     - no instance added, removed, moved, resized or turned; layers below M1 XOR-equal; pins,
       abstract and outline equal
     - 289,977 components, 1,096 pins, 1,767 rows and the die equal, 18 layers below M1 XOR-empty;
       pins, pin order, abstract and outline equal in the hand-off comparison
     - metal-only check, sign-off frozen
   * - mask count
     - recorded
     - 12: V1 to M7; M1 unchanged; 75 nets rerouted
     - metal-only check
   * - spares
     - every E1 gate a spare, listed by type and region
     - 40 of 1,500 in 10 north-east clusters (11 NAND2, 11 NOR2, 13 INV, 3 BUF, 1 AOI22, 1 flop);
       1,460 left
     - binding report
   * - function
     - twelve runs on the E1 patched RTL and the routed netlist; routed netlist proved equal to the
       E1 patched RTL
     - all pass; proved
     - sign-off bench and gatesim, own proof
   * - setup at SS (func)
     - 1176 ps
     - +67.9 ps WNS (+68.1 ps); +118.8 ps through E1's nets in the router's timing
     - sign-off, ECO report
   * - hold at every corner, 10 ps uncertainty
     - 0 ps
     - +12.5 ps WNS at FF (+12.5 ps)
     - sign-off
   * - data transition
     - 120 ps
     - 111.2 ps at SS (111.2 ps)
     - sign-off
   * - clock insertion and skew over every sink, clock transition
     - 350 ps, 80 ps; 80 ps
     - 259.4 ps, 35.9 ps at SS over 10,709 sinks with the added sink ``spare_c081_flop0`` at 235.9 ps
       (TT 26.2, FF 21.5 ps skew); 59.0 ps
     - clock check
   * - scan chains
     - 16, within 10%, shift through every chain
     - 16 of 672 or 673 flops with the used spare, the other 124 on tie nets
     - shift simulation
   * - SLVT share, hold buffers
     - at most 28%, under 10% of cell area
     - 0.6%, 5.26%
     - own checks
   * - static IR drop
     - 3%
     - 1.59% VDD, 1.40% VSS (the same)
     - sign-off
   * - DRC, LVS, router
     - as at A0
     - 0 markers, pass, 0 violations
     - sign-off
   * - four-state reset simulation
     - passes on E1's RTL and the routed netlist
     - passes
     - own check
   * - coverage, mutants
     - as A0, on E1's RTL
     - 100% and 99.72%; 29 of 30 and 18 of 20
     - sign-off
   * - power on the workload
     - recorded against the derivative's
     - 102.85 mW (102.85 mW)
     - sign-off

Open at E1:

* E1's hold margin at FF is the derivative's, +12.5 ps from the fetch input ``pred_idx[34]`` to an
  index register of lane 4 (run 030), against +8.3 ps on the layout of the earlier RTL (run 023).
  The path does not pass E1's logic.
* Synthesis keeps a kept wire's name but may give it any value where none of its loads reads it.
  The kept ``issue_block`` is high while no block is decoded, so E1 takes the trained block that
  issues from ``u_train.ev_trained`` and reads bit 0 by a choice (run 020). A later metal-only
  change must check each kept net's value where it is free in the same way, because only the proof
  shows it.
* The proof of E1 gives the spare flop the name of the RTL register in its own copy of the netlist
  (``scripts/spare_proof_copy.py``), since the checker pairs registers by name. The layout keeps
  the spare's name.
* E1's first sign-off failed on transition (14 pins at up to 137 ps), which the repair with spare
  buffers and a second inverter closed (run 022). That failing run had written E1's figures in
  ``runs/signoff.csv``. They are now those of a passing recorded run of the repaired layout (run
  022's record says which two figures moved).
* On the derivative of run 030 the first sign-off failed on transition again, with 4 pins over at
  SS and 124.4 ps at ``spare_c089_nor1/B``, where the QN of ``u_apb.wdata_q[0]`` drove the write
  term's spare NOR2 over about 12 um. A spare buffer on write data bit 0 (``spare_c097_buf0``)
  closed it, and the second sign-off passed. Each new base can move the spares' distances, so a
  metal-only change must expect a repair round of this kind.
* E1 changes twelve mask layers in run 030 (V1 to M7) and changed ten in runs 022 and 023 (V1 to
  M6), because its rerouted nets take whichever layers the router chooses. Holding upper layers as
  they are was not tried.

The next base with gated SRAM clocks
------------------------------------

.. image:: layout_lp.png
   :alt: the next base at the derivative's scale, placed cells only, with the 24 macro clock gates and their buffers outlined in red beside the macros' clock pins
   :height: 354

``oder_btq_compact_lp`` is the derivative's next full-layer base: E1's function in the RTL, with a
clock gate and a buffer in front of each of the 24 SRAM clock pins, synthesized on its own and laid
out in the derivative's die with its pins and spares. It is signed off at the derivative's limits
and a power goal of 85 mW. Its settings, its substitutions on the derivative's stages and its steps
(the macro clock gates and their buffers, their hook-up to the tree) are in ``flow/lp/``, and its
description (its sources and E1's twelve runs) is in ``designs/``. It is laid out from its sources
on the RTL of commit 49201fe, with the tap bound of commit c17fc6b, and the figures come from its
recorded sign-off run and own checks in run 032, where every own check also passed. ``make
power-groups-lp`` compared its sign-off power with the derivative's in run 030, on the layout
before that bound, and was not run again. The derivative's figures of run 030 follow in
parentheses. The path classes and the wrong gating variants were not run on this layout, and their
figures are those of run 025 (``runs/025-lp-closure.rst``) on the earlier RTL. The picture is drawn
from run 032's final DEF by ``make lp-picture``.

.. list-table::
   :header-rows: 1
   :widths: 27 23 28 22

   * - target
     - limit
     - result (the derivative)
     - from
   * - power on the workload at TT
     - at most 85 mW, by group against the derivative's
     - 79.00 mW (102.85 mW); the 24 clock pins 31.07 mW (54.90 mW) in run 030, each toggling at
       its RTL duty
     - sign-off goal, ``make power-groups-lp``
   * - function
     - E1's twelve runs on the level's RTL with the gating assertions, and on its netlists; the
       routed netlist proved equal to the level's RTL
     - all pass; proved; every run fails on a gating assertion with either wrong variant (run 025)
     - sign-off bench and gatesim, own proof, ``make lp-bench-bad``
   * - die, pins, spares
     - the derivative's die and pin order; spares about 2% on its grid and mix
     - 120.53 x 241.11 um, the derivative's die; 125 clusters, 187.72 um2; pin order, abstract
       and outline equal to the derivative's in the hand-off comparison
     - floorplan check, spare report
   * - setup at SS (func)
     - 1176 ps
     - +71.5 ps WNS (+68.1 ps); the gate enables +218.1 ps at global routing (run 025)
     - sign-off, path classes
   * - hold at every corner, 10 ps uncertainty
     - 0 ps
     - +15.8 ps WNS at FF (+12.5 ps)
     - sign-off
   * - data transition
     - 120 ps
     - 102.8 ps at SS (111.2 ps)
     - sign-off
   * - clock insertion and skew over every sink, the 24 macro clock pins behind their gates
     - 350 ps, 80 ps at every corner
     - 275.8 ps, 41.2 ps at SS over 10,709 sinks, the macro pins at 234.6 to 275.8 ps (TT 33.0,
       FF 28.7 ps skew)
     - clock check, ``make lp-gated-clock-pins``
   * - clock transition
     - 80 ps
     - 64.4 ps at SS (59.0 ps); every gate's tree net within 80 ps by the placement estimate
     - clock check
   * - scan chains
     - 16, within 10%, shift through every chain
     - 16 of 672 or 673 flops, the 125 spare flops on tie nets
     - shift simulation
   * - SLVT share, hold buffers
     - at most 28%, under 10% of cell area
     - 0.6%, 5.23% (5.26%)
     - own checks
   * - static IR drop
     - 3%
     - 1.24% VDD, 1.09% VSS (1.59%, 1.40%)
     - sign-off
   * - DRC, LVS, router
     - as at A0
     - 0 markers, pass, 0 violations
     - sign-off
   * - four-state reset simulation
     - passes on the level's RTL and the routed netlist
     - passes
     - own check
   * - coverage, mutants
     - as A0, on the level's RTL
     - 100% and 99.72%; 29 of 30 and 18 of 20
     - sign-off

Open at the next base:

* The released repair stage took ``rst_n``'s port buffer out again while it repaired setup in the
  next base, which the sign-off electrical check found. The level's own step after that stage
  (``flow/lp/repair_after.tcl``) puts a buffer back on every port that lacks one and keeps every
  port buffer from later repairs, rather than changing the released stage (run 025).
* The gating assertions sit in the SRAM wrappers of the level's RTL. The routed netlist carries the
  property only through its proof against that RTL, since the flat netlist has no wrapper to bind
  to.
* The gates tap leaf nets of the built tree, chosen by arrival among the nets whose estimated slew
  stays within 80 ps with the gate on them, so the tree builder does not balance the 24 gated pins
  itself. The tap choice left them within 19.7 ps of their target, and the skew check covers them
  at every corner. The two gated pins of table 1 are the latest sinks of the tree (275.8 and
  273.0 ps at SS, run 032).
* The tap bound works on the placement estimate, which lay up to 1% below the extracted slew on one
  of the 25 fed nets of run 030 (run 032), so it does not by itself keep the extracted clock
  transition within 80 ps; the clock check does that after routing. The sign-off command here does
  not judge clock pins against the SDC's clock-path limit, so the level's 64.4 ps rests on the own
  clock check alone.
* The saving rests on the clock-pin energy of the kit's abstract SRAM views and so is an estimate,
  as is every SRAM power figure. The 1,911 registers clocked in every cycle and the clock tree
  (together about 1.3 mW of possible saving) were left as they are.
* The next base's kept-net list is empty, so a later metal-only change on it needs its own dry run
  to find its insertion nets.
* The next base's hold margin at FF is +15.8 ps, from ``u_train.gen_out[1].out[6]`` to
  ``gen_tag[1].up_q[2]`` (run 032).
* The next base's first global route has 33 tracks over capacity on 33 gcell edges after its
  second extra round, 4 on 4 after its third and 2 on 2 after its fifth, and ends its sixth with 2
  gcell edges 2 tracks over their adjusted capacity, with free tracks (the derivative's first
  route ends with 4 on 4 at the east queue words). The incremental route after the repair leaves
  1 gcell over capacity, and detailed routing ends with no violation (run 032). In run 030 the
  fourth round had cleared them and the incremental route left none. The router's congestion
  report names the gcell left over (horizontal, 7 tracks used of 6, at x = 33.6 um, y = 212.6 um);
  the edges of the first route were not located.

The wide derivative
-------------------

``oder_btq_wide`` lays out the next base's netlist in an outline twice as wide as tall (241.164 by
120.42 um) for a core that places the block below its fetch unit (Oder-BTQ specification, section
Wide derivative). Its settings, runner and floorplan step are in ``flow/wide/``, its
description is ``designs/oder_btq_wide.json`` and its sign-off configuration
``signoff/oder_btq_wide.toml``. Run 027 holds its floorplan study and first layout. The level was
laid out again from the next base's sources on the RTL of commit 49201fe, with the queue inputs
split at a bus boundary (commit 8a6c8b7), and its recorded sign-off run in run 030 gave SIGNOFF PASS
(28 checks) with every own check passed. Its netlist equals the next base's synthesis. It runs the
next base's tap step, and laid out again with the tap bound of commit c17fc6b its final DEF is
byte-identical to run 030's (run 032), so no gate changed its tree net. The figures
of that run are:

.. list-table::
   :header-rows: 1
   :widths: 27 23 28 22

   * - target
     - limit
     - result (the next base in run 030)
     - from
   * - die and starting utilization
     - at most 29,100 um2, aspect 1.98 to 2.02
     - 241.164 x 120.42 um, 29,041 um2, 2.0027; 67.52% of the logic and 68.17% with the spares
     - sign-off goals, floorplan check
   * - setup at SS (func)
     - 1176 ps
     - +81.4 ps WNS (+40.6 ps)
     - sign-off
   * - hold at every corner, 10 ps uncertainty
     - 0 ps
     - +3.0 ps WNS at FF, from ``md_uzero[22]`` to a queue input register (+15.4 ps)
     - sign-off
   * - data transition
     - 120 ps
     - 101.8 ps at SS (118.9 ps)
     - sign-off
   * - clock insertion and skew over every sink, the 24 macro clock pins behind their gates
     - 350 ps, 80 ps at every corner
     - 251.2 ps, 60.9 ps at SS over 10,709 sinks (TT 47.6, FF 41.0 ps skew), the macro pins at
       190.4 to 251.2 ps
     - clock check, ``make wide-gated-clock-pins``
   * - clock transition
     - 80 ps
     - 67.0 ps at SS (79.6 ps)
     - clock check
   * - power on the workload at TT
     - at most 85 mW, by group against the next base's
     - 79.26 mW (79.01 mW), +0.26 mW in the tree and the logic; the 24 clock pins 31.07 mW at both
     - sign-off goal, ``make power-groups-wide``
   * - static IR drop
     - 3%
     - 1.08% VDD, 1.11% VSS (1.24%, 1.09%)
     - sign-off
   * - SLVT share, hold buffers
     - at most 28%, under 10% of cell area
     - 0.6%, 5.13% (5.24%)
     - own checks
   * - global-route overflow
     - none before detailed routing
     - 4 tracks on 4 gcell edges at the end of the first route, 3 gcells over capacity after the
       incremental route
     - router log
   * - DRC, LVS, router, coverage, mutants
     - as at A0
     - 0 markers, pass, 0 violations; 100% and 99.72%; 29 of 30 and 18 of 20
     - sign-off

``make wide-STAGE`` runs any target for it, ``make wide-regions`` and ``make wide-groute-overflow``
give its region densities and first-route overflow, ``make wide-floorplan-bad`` and ``make
handoff-wide-bad`` show its floorplan and view checks failing on bad inputs, and ``make
wide-netlist`` compares its netlist with the next base's synthesis.

.. image:: layout_wide.png
   :alt: routed wide derivative, tables 1 to 4 along the south edge, the queue column and tables 5 to 7 above them, the base tile in the north-east

``doc/layout_wide.png`` is drawn from run 030's final DEF by ``make wide-pictures``, at the scale of
the other levels' pictures. ``doc/layout_wide_regions.png`` (``make wide-regions-picture``, from the
same DEF, at twice that scale) outlines the regions of the floorplan study: the lane channels in
yellow, the queue channel in cyan, the north strip in magenta, the strip above the queue column in
orange and the one above the base tile in green.

.. image:: layout_wide_regions.png
   :alt: placed cells of the wide derivative with the lane channels, queue channel, north strip and the strips above the queue column and the base tile outlined
   :height: 265

Open at the wide derivative:

* Hold at FF leaves +3.0 ps, on the path from ``md_uzero[22]`` to a queue input register (run 030).
* Its first global route ends with 4 tracks over on 4 gcell edges on M6 over the east upper queue
  word, and the incremental route leaves 3 gcells over capacity (run 030). Detailed routing ends
  clean.

Open at every level
-------------------

* The SRAMs are the kit's abstract macros with typical-only timing views, so their timing, power
  and IR figures, and the timing models of the hand-off views, are estimates at every level, and
  the GDS holds no layout inside them.
* Three mutants of the sign-off draw survive. Two control mutants drop the reset of a lane's
  transport valid and of the training decode valid. Each shows only after a reset pulse shorter
  than the interface allows, since the registers feeding them are reset too. The third inverts
  bit 8 of the AGING_PERIOD write in its compare with the 4,096 floor, which depends only on bits
  16 to 12, so it is equivalent, although the sign-off command did not prove it.
* One branch is not covered (the ``else`` at ``rtl/btq_train.sv`` line 385).
* The clock tree is the tree builder's, rooted at the north-east pin. The hand-built trunk that
  the plan describes in the lane channels was not built, since this tree met the limits at every
  level.
* The IR result holds only if the core feeds every M9 strap at least every 50 um, which the
  integration requirements state.
* The synthesis log of every level warns of ``pick_oldest`` reading ``older`` outside its
  arguments in ``btq_pub`` and of guarded reads past the end of four-entry arrays in
  ``btq_retire``. The specification (Speed grade at 1.0 GHz, Synthesis warnings) says why
  neither changes the netlist, and the RTL was left as it is.
* ``make signoff`` runs two streams side by side, A0, B0, C0 and the next base in one and the
  grade, the derivative, E1 and the wide derivative in the other. A sign-off run took up to about 15 GB here, and two
  together left about 24 GB free.
* CI takes 25 to 30 minutes on a clean clone here (1816 s on c52fb98, 1479 s on 3ce21e3, 1675 s
  on d3fa661 and 1598 s on eeb9ee4 alone, 1600 s on b70e6cd beside two sign-off runs), near its
  30-minute bound, so a further level's steps would need another lane or shorter bench runs.

Continuous integration
----------------------

``bash .ci/run`` runs the landing checks in 50 steps. On clean clones it passed with nothing else
running in 1598 s at eeb9ee4, in 1675 s at d3fa661, in 1479 s at 3ce21e3 and in 1816 s at
c52fb98, with one sign-off run beside it in 1786 s at c17fc6b, and with two sign-off runs sharing
the machine in 1600 s at b70e6cd and in 1653 s at 6b86ba8. The goals need a placed layout's figures and are judged by the whole sign-off runs, and the C0 layout comes
from the ECO on B0's database, which only ``make signoff`` builds. The steps run in this order:

* A0 and B0: the model tests, then lock, design, bench, coverage and mutants, the flow through
  global placement and scan stitching with its checks, equivalence of that netlist, the early
  sign-off runs of A0 and B0 on the placed design, the floorplan targets and scan shift
* the grade: its description, its bench at 1.0 ns, its flow through global placement and
  stitching, the equivalence of that netlist, its early sign-off run and its floorplan targets
* C0: the patches of ``eco/`` applied to copies of the RTL, testbench and reference model in
  ``build/c0_src``, the check that its description is design.json with those copies and the new
  run, the lock, design and bench checks on the patched sources (the ten released runs and
  ``test=table_ctrl``), the patched RTL synthesized with A0's script and proved equal to that
  netlist, the early sign-off run on that netlist and the patched model's tests and C0's eleven
  runs in the simulator
* the compact derivative: its synthesis of the kept copy of C0's sources, its flow with the
  spare cells through global placement and stitching with its checks, the equivalence of that
  netlist with the patched RTL, its early sign-off run, its floorplan targets and the scan shift
  with the spare flops counted apart
* E1: its patched sources and description, the patched model's tests, its twelve runs in the
  simulator and the spare checks on a netlist with a spare clocked from a clock net
* the derivative's next base: its patched sources and description, its twelve runs in the
  simulator with the gating assertions, its flow with the spare cells and the macro clock gates
  through global placement and stitching with its checks, the equivalence of that netlist with its
  RTL, its early sign-off run, its floorplan targets and the scan shift

Beside the last of these, a second lane runs the metal-only check on a moved cell, a resized cell and
a changed gate shape, the run of ``AGE_CMD`` on C0's RTL and the twelve wrong variants, the wrong
gating variants, and the lock, design and bench checks of E1 and of the next base. A third lane
runs the wide derivative's description check, its flow through global placement and stitching, its
floorplan check and that check's bad inputs, the scan shift and its early sign-off run, and once
the lanes end its netlist is compared with the next base's synthesis.

Make targets
------------

The README lists the main commands. The table below gives the targets of the flow and of each
level, and those that show a check failing on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - command
     - what it does
   * - ``make flow``
     - synthesis through detailed placement
   * - ``make gds``
     - every stage to the routed database and the GDS
   * - ``make grade-STAGE``
     - any target above for the 1.0 GHz grade, in ``build/flow_1g``: ``make grade-gds``,
       ``make grade-equivalence``, ``make grade-final-checks``, ``make grade-pictures``
   * - ``make signoff``
     - the eight levels, outside CI: A0 to GDS with its own checks and sign-off run, then the B0
       ECO on that database with its own checks, its equivalence with A0 and its sign-off run,
       then the grade to GDS with its own checks and sign-off run, then the C0 ECO on the B0
       database with its own checks and sign-off run, then the compact derivative with its spares
       to GDS with its own checks and sign-off run, then the E1 ECO on its routed database with
       its own checks and sign-off run, then the next base to GDS with its own checks and sign-off
       run and its power by group against the derivative's, then the wide derivative to GDS with
       its own checks and sign-off run, its power by group against the next base's and its netlist
       compared with the next base's synthesis. It ends with each level's verdict (in
       ``build/signoff/verdicts.txt``) and fails unless all eight say SIGNOFF PASS and every own
       check passes (``SIGNOFF_FLAGS=--release`` makes each a release run)
   * - ``make signoff-a0``, ``make b0``, ``make signoff-b0``, ``make signoff-1g``, ``make c0``
       and ``make signoff-c0``
     - one level's part of that: A0's checks and sign-off, the B0 ECO alone, B0's checks and
       sign-off, the grade's checks and sign-off, the C0 ECO alone, C0's checks and sign-off
   * - ``make c0-sources``, ``make c0-synth``, ``make c0-edit``, ``make c0-checks``
     - the patched sources in ``build/c0_src``; their synthesis with A0's script; the C0 edit on
       B0's database with its proof against that synthesis; C0's own checks on its layout
   * - ``make c0-design``, ``make c0-equivalence-rtl``, ``make early-c0``
     - the check of C0's description, the proof of the patched synthesis against the patched
       RTL, and the early sign-off run on that netlist
   * - ``make c0-frozen-except``, ``make c0-picture``
     - the except list of the C0 frozen table written from the ECO's changes, and
       ``doc/layout_c0.png``; ``make c0-frozen-except-bad`` and ``make c0-design-bad`` show the
       list check and the description check failing on bad inputs
   * - ``make compact-STAGE``, ``make signoff-compact``, ``make early-compact``
     - any target above for the compact derivative, in ``build/flow_compact`` (``make
       compact-gds``, ``make compact-final-checks``, ``make compact-pictures``); its own checks and
       sign-off run; its early sign-off run on its placed design
   * - ``make compact-regions``, ``make compact-congestion-map``, ``make compact-checks-bad``
     - the placed-cell density of each floorplan region (``REGIONS_STAGE`` names the DEF); the
       congestion map of its global routes (``make congestion-map`` for A0); the floorplan check
       seen failing on settings aimed at 66% (``make congestion-map-bad`` sees the map fail
       before global routing)
   * - ``make c0-bench``, ``make c0-bench-bad``
     - C0's eleven runs in the simulator on the patched sources, and the new run seen failing
       without the description's include folder
   * - ``make e1-sources``, ``make e1-design``, ``make e1-bench``, ``make e1-bench-bad``
     - E1's patched sources in ``build/e1_src`` (C0's copy with ``eco/e1_*.patch``), the check of
       its description, its twelve runs in the simulator, and the run of ``AGE_CMD`` seen failing
       on C0's RTL and on each wrong variant in ``tests/cases/e1_variant_*.patch``
   * - ``make e1-dry-run``, ``make e1``, ``make e1-checks``, ``make signoff-e1``
     - E1 bound to the spares of the placed derivative and proved (run 020); the ECO on the
       routed derivative and its GDS; E1's own checks; its checks and sign-off run
   * - ``make metal-only-bad``, ``make metal-only-good``, ``make spare-checks-bad``, ``make e1-picture``
     - the metal-only check seen failing on a moved cell, a resized cell and a changed gate shape,
       and passing on the base itself and on one rerouted net; the scan check and the reset
       simulation seen failing on a spare flop clocked from a clock net; ``doc/layout_e1.png``
   * - ``make lp-sources``, ``make lp-design``, ``make lp-bench``, ``make lp-bench-bad``
     - the next base's sources in ``build/lp_src`` (E1's copy with ``eco/lp_rtl.patch``), the check
       of its description, E1's twelve runs in the simulator with the gating assertions, and every
       run seen failing on a gating assertion with each wrong variant in
       ``tests/cases/lp_variant_*.patch``
   * - ``make lp-STAGE``, ``make signoff-lp``, ``make early-lp``, ``make lp-picture``
     - any target above for the next base, in ``build/flow_lp`` (``make lp-gds``, ``make
       lp-final-checks``, ``make lp-path-classes``, ``make lp-congestion-map``, ``make
       lp-gated-clock-pins``); its own checks and sign-off run; its early sign-off run on its placed
       design; ``doc/layout_lp.png`` with the gates and buffers outlined
   * - ``make wide-STAGE``, ``make signoff-wide``, ``make early-wide``, ``make wide-design``,
       ``make wide-netlist``
     - any target above for the wide derivative, in ``build/flow_wide`` (``make wide-gds``, ``make
       wide-final-checks``, ``make wide-gated-clock-pins``, ``make wide-groute-overflow``); its own
       checks and sign-off run; its early sign-off run on its placed design; the check of its
       description; its netlist compared with the next base's synthesis
   * - ``make wide-regions``, ``make wide-regions-picture``, ``make wide-pictures``, ``make
       wide-floorplan-bad``, ``make power-groups-wide``
     - the density of each region on one stage's DEF (``REGIONS_STAGE``); the final layout's placed
       cells with the regions outlined by colour (``doc/layout_wide_regions.png``); the layout and
       placement pictures; the floorplan check seen failing on a queue word off its track phase and
       on a pin on the east edge; the level's power by group against the next base's
   * - ``make macro-duty``, ``make macro-duty-lp``, ``make macro-duty-bad``, ``make power-groups-lp``
     - the duty of each macro clock pin on the workload, on E1's RTL and on the level's (run 024),
       the count seen failing on a bad input, and the level's sign-off power by group against the
       derivative's with each gated pin's activity against its RTL duty
   * - ``make early-1g``, ``make grade-design``, ``make grade-checks-bad``
     - the grade's early sign-off run on its placed design; the check that its description is
       design.json at 1.0 ns; the floorplan and description checks seen failing on bad inputs
   * - ``make path-classes``, ``make power-summary``
     - the worst setup path by class and the port paths against the block's share
       (``PATHS_STAGE`` names the database), and power without a workload; with ``grade-`` before
       them, for the grade
   * - ``make handoff``
     - the hand-off views of the eight levels in ``build/handoff``, each read back, the pin order
       and abstract of B0 and of the grade compared with A0's, C0's with B0's, E1's and the next
       base's with the derivative's, the order of the derivative's signal pins with A0's, and the
       wide derivative's pin order and abstract with its plan's edges and layers (``make
       handoff-a0`` to ``make handoff-wide`` for one level, ``make handoff-frozen-bad`` and ``make
       handoff-wide-bad`` to see those comparisons fail on moved pins)
   * - ``make unit-size``
     - the cells, flip-flops and clock gates of each unit (run 009)
