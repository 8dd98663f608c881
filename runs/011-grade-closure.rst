011: closure of the 1.0 GHz grade
==================================

The grade ``oder_btq_1g`` builds the released RTL (commit bdb1fd0's sources, unchanged) at a
1000 ps core clock in the released outline, with A0's stage scripts run through
``flow/grade_1g/stage.tcl``. Every step below ran from synthesis to the extracted final layout on
four threads, with the scripts of commit fbe6b9f and the grade settings that the step names, each in
a build folder of its own. A step was judged at placement and global routing, and the flow was taken
on to the extracted layout only because it takes about 90 s. The figures are the flow's own timing
(``*_summary.txt``, and ``*_path_classes.txt`` from ``make grade-path-classes``), not sign-off's,
except where a sign-off run is named. Power is ``make grade-power-summary``: no workload, inputs
toggling at 10% a cycle, the same for every step, for comparing threshold mixes only.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - step
     - settings against A0's
     - outcome
   * - 1 baseline
     - none: synthesis with RVT and LVT as at A0, 1000 ps constraints
     - Synthesis 47,389 cells, 7.6% LVT. Placement +45.3 ps, final +7.5 ps, FF hold +9.5 ps.
       A sign-off run of ``slack``, ``electrical`` and ``clocks`` on this layout read
       +17.5 ps setup and +9.4 ps hold (FF), all 65 items passing. Kept as the reference.
   * - 2 synthesis without the leakage price
     - ``leak_price 0``: LVT costs synthesis no more than RVT
     - 22.6% LVT from synthesis, placement +33.2 ps, final **-18.8 ps**, from a lane's input queue into its
       allocation flag, behind a 65 ps hold buffer. Failed; not kept.
   * - 3 SLVT from synthesis
     - synthesis and layout may use SLVT
     - 3.2% SLVT from synthesis, 3.5% at the end. Placement +44.3 ps, final +16.4 ps, FF hold
       +7.7 ps. Leakage at SS +0.11 mW (+3.8%).
   * - 4 synthesis aiming short
     - ``aim 0.93``: synthesis builds for 930 ps
     - 48,893 cells (+3.2%), placement +80.7 ps, final +14.0 ps, FF hold +4.3 ps, power +4.3%.
       The clock tree stage first stopped: no buffer of the tree lay within 35 um of a queue
       SRAM; it ran with that reach at 60 um.
   * - 5 steps 3 and 4
     - SLVT and ``aim 0.93``
     - Placement +31.8 ps, final **-6.4 ps**, from the base lane's input queue into a
       pending-update slot, also behind a hold buffer. Failed; not kept.
   * - 6 LVT everywhere
     - synthesis and layout without RVT logic cells
     - 99.2% LVT. Placement +81.9 ps, but the flops launch earlier at FF: 539 hold ends under 0
       before repair against 444, and hold buffers took **11.3%** of the cell area, over the 10%
       cap. Final +11.1 ps. Leakage at SS +18%. Failed; not kept.
   * - 7 repair after global routing
     - step 1, then after global routing setup repair by threshold swap and sizing only (no
       buffers, no moves), aiming at 20 ps, then hold repair at the ends that miss
     - Global route +13.3 ps before the repair, +34.3 ps after; final **+33.2 ps**, FF hold
       +14.3 ps, hold buffers 5.1%, 7.4% LVT and 0.6% SLVT (the clock tree's), power +0.4%
       against step 1. **Kept**: the grade's committed settings.
   * - 8 steps 3 and 7
     - SLVT from synthesis and the repair of step 7
     - Final +24.2 ps, FF hold +13.3 ps, 3.5% SLVT. Less margin than step 7 for more leakage;
       not kept.

Worst paths by class
--------------------

Setup slack in ps at SS; for the port paths the block's delay against its share of the period
(1000 - 650 - 35 = 315 ps for a retire input, 1000 - 530 - 35 = 435 ps for a fetch input,
1000 - 470 - 35 = 495 ps for a fetch output).

.. list-table::
   :header-rows: 1

   * - class
     - step 1, placement
     - step 1, final
     - step 7, global route after repair
     - step 7, final
   * - lane compare-and-merge (input queue and slots into a slot)
     - +102.4
     - +7.5
     - +46.5
     - +43.0
   * - retire pairing compare (``open_id`` into the slot flags)
     - +45.3
     - +33.3
     - +43.6
     - +38.0
   * - request fanout from the training unit
     - +163.9
     - +93.1
     - +95.9
     - +93.8
   * - read-data merge (SRAM outputs into registers)
     - +124.1
     - +31.9
     - +76.5
     - +68.7
   * - ``ret_valid`` into the retire clock-gate enable
     - 103.6 of 315
     - 240.9 of 315
     - 251.2 of 315
     - 243.4 of 315
   * - ``md_valid`` and ``rdr_valid`` into the ``md_ready`` flop
     - 239.8 of 435
     - 281.5 of 435
     - 297.8 of 435
     - 288.5 of 435
   * - fetch outputs
     - 324.5 of 495
     - 403.5 of 495
     - 381.0 of 495
     - 364.1 of 495
   * - fetch inputs, any
     - 307.0 of 435
     - 397.6 of 435
     - 378.6 of 435
     - 365.6 of 435
   * - ``ret_ready``
     - 184.7 of 315
     - 219.1 of 315
     - 215.0 of 315
     - 205.0 of 315

At placement (ideal clocks) the retire pairing compare was the worst path, as the review expected,
but at +45.3 ps rather than -96 ps, and the lane loop had +102.4 ps rather than the -145 ps that
A0's 1143 ps path suggested: A0's path was synthesized for 1176 ps, and the same RTL synthesized
for 1000 ps is shorter. From placement to the routed layout the lane loop lost most. Its flops sit
behind clock gates of their own (one for each slot word and each queue entry), on branches whose
arrivals differ: the worst path of step 1's final layout launches at 273.0 ps and is captured at
231.6 ps. In steps 2 and 5 hold repair had also put a buffer behind the launching queue flop. Hold before repair at FF was -14.7 ps on 444 ends
at step 1.

Channels
--------

Local density of the lane channels (between a table's banks), the base table's and the queue's,
at step 7:

.. list-table::
   :header-rows: 1

   * - stage
     - lane channels
     - base table
     - queue
   * - placement
     - 48.5 to 51.8%
     - 52.6%
     - 49.0%
   * - after the clock tree and repair
     - 52.2 to 55.5%
     - 56.2%
     - 59.8%
   * - final
     - 52.6 to 55.7%
     - 56.6%
     - 60.1%

Sizing took the densest lane channel (table 6) to 55.7%, just over the plan's 55%, while global
routing overflowed on 2 gcell edges and detailed routing was clean, and the lane class kept
+43.0 ps. The channels were not widened into the east strip: that would move the macros, and the
pins, which stand beside their tiles, must stay where A0 has them.

Useful skew was not tried. The lane loop launches and captures on the slot flops of one tile, and
the worst lane path at step 1's final runs from a queue flop behind one clock gate to a slot flop
behind another; skewing either moves the hold ends of the same flops, which are the tightest. No
RTL change was needed.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - result
   * - step 1's layout, ``slack``, ``electrical`` and ``clocks`` only
     - 65 of 65 items passed: setup +17.5 ps at SS, hold +9.4 ps at FF, clock skew 29.9 ps.
       Sign-off read setup 10 ps better than the flow and hold the same.
   * - step 7's layout (scripts of commit fbe6b9f), whole run
     - SIGNOFF FAIL, 26 checks passed. Setup +43.3 ps, hold +15.1 ps, 120.2 mW. Three checks
       failed. ``crossings``: built for 1000 ps, synthesis had merged the core reset's test-mode
       choice into the logic that the reset drives and read the ``rst_n`` pin there, so the pin
       reached 1,573 pins in functional mode; synthesis now keeps the synchronizers' outputs as
       wires (commit df5951e). ``electrical``: three pins at 126.2 ps against the 120 ps limit,
       repaired by the flow on placement wires only; the step after global routing now also
       repairs transitions with a 10% margin (commit 5eb5868). ``record``: the grade had no
       figures in ``runs/signoff.csv`` yet.
   * - the grade rebuilt from synthesis at commit 9551005, whole run with ``--record``
     - **SIGNOFF PASS**, 28 checks, in 33 min with the own checks. Setup +35.1 ps at SS
       (``u_retire.open_id[0]`` to ``u_mdq.write_ptr[2]``), hold +12.8 ps at FF
       (``pred_idx[56]`` into a lane's prediction index register), worst data transition
       104.6 ps, clock skew 36.1 ps and port skew 18.7 ps, IR 2.07% on VDD and 1.41% on VSS,
       120.2 mW on the workload (2.62 mW leakage), 65,475 placed cells, 46,872 cells with
       buffers and ties aside, training rate 0.72378. Own checks: outline equal to the released
       one, 16 chains of 671 to 672 flops shifting intact, clock insertion 298.8 ps and skew
       60.7 ps at SS with 66.8 ps of transition, SLVT 0.6%, hold buffers 5.25% of the cell area,
       four-state reset simulation of RTL and netlist. The figures went into
       ``runs/signoff.csv`` (commit f055c68).

Guards of the stage runner
--------------------------

``flow/grade_1g/stage.tcl`` stops a stage whose substitutions did not take place. Both guards were
seen to fail on a scratch copy of ``flow/`` and ``constraints/`` at commit d1e445b with two stage
scripts written for the test and not kept: one that reads ``constraints/func.sdc`` stopped with "a
stage reads constraints/func.sdc, which has no grade counterpart", and one that never opens the
settings stopped with "read flow/settings.tcl without the grade's settings", each with exit status
1.
