007: the B0 timing ECO on the routed A0 database
=================================================

B0 raises the hold uncertainty from 5 to 10 ps and lowers the limit on data transitions from
160 to 120 ps, with no change to the RTL. ``make b0`` (the ECO script, constraints and configuration of
commit bdcc2f5) runs ``flow/eco_b0.tcl`` on the signed-off
A0 database (``build/flow/final.odb`` of run 006) and writes the B0 database, DEF, netlist,
SPEF and GDS to ``build/flow_b0/``. It took 12 seconds on eight threads, and the GDS merge a
minute more. ``make signoff-b0`` adds the project's own checks and the whole sign-off of
``signoff/oder_btq_b0.toml``.

What the ECO found
------------------

With the B0 constraints and the A0 parasitics, the routed A0 design had 589 pins over the
120 ps limit at SS, the worst at 144.7 ps, and a worst hold slack of 2.2 ps at FF by the flow's
reading (4.6 ps at sign-off, which read 9.6 ps with the A0 uncertainty in run 006). Setup was untouched
by the new limits. All but four of the slew misses were on the outputs of A0 hold buffers
(``hold<N>``, HB1 to HB4 delay cells) that drive SRAM data pins of 5 fF, for example::

  hold13124/Y (HB3xp67_ASAP7_75t_R)   limit 120.00   slew 144.67   slack -24.67
  load: u_mdq.u_word[3].u_macro/wdata_in[21] (fakeregfile_128x64) 5.00 fF

What the ECO did
----------------

The script reads the B0 layout constraints (``constraints/flow_b0.sdc``, the layout
constraints with the two B0 settings) and the A0 SPEF once for each corner, removes the fill
and opens an incremental global-routing session. Every cell on a clock net and every macro is
set dont_touch, and every A0 cell is locked until legalization, so that repair can neither
resize nor shift them.

The first try let slew repair resize the hold buffers. It turned 665 of them into BUFx2 cells,
which cost 12 ps of hold at FF, and hold repair then needed 1,858 new buffers, 3.1% of the
cells, which is over the 3% cap. The hold buffers are now dont_touch during slew repair, so
that it puts a BUFx2 behind each of them instead and their delay stays. Hold repair then runs
with a 6 ps margin, kept to the ends that miss it by an option of the router's own (set in the
tool layer). By default the router's repair also pads ends that meet the margin narrowly,
which took 1,449 buffers for eight ends. A
first version without the lock let repair shift 15 A0 cells, registers among them, by a site
or two to make room; with every A0 cell locked, nothing moved.

The new cells are legalized with the rest locked, the wires of every net on a new cell are
destroyed, and the incremental global route and the detailed router rewire them (34
violations in the first pass, none after the sixth). Fill and the supply connections follow,
then extraction and the report at SS and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (run 006) with B0 constraints
     - B0
   * - setup WNS, func, SS (sign-off)
     - +32.7 ps
     - +32.7 ps
   * - hold WNS, FF (sign-off)
     - +4.6 ps (+9.6 ps at 5 ps uncertainty)
     - +4.6 ps
   * - hold WNS, FF (flow, extracted)
     - +2.2 ps
     - +6.2 ps
   * - worst data slew, SS (sign-off)
     - 143.3 ps
     - 104.5 ps
   * - pins over 120 ps (flow, SS)
     - 589
     - 0
   * - instances added
     - ``-``
     - 674 (1.14% of 59,109): 666 BUFx2 and 8 HB1 delay cells
   * - instances moved, resized, removed
     - ``-``
     - 0, 0, 0
   * - nets rerouted
     - ``-``
     - 1,357
   * - router violations
     - 0
     - 0

The worst hold path at sign-off, from ``u_train.gen_out[4].out[22]`` to
``gen_tag[4].tag_q[2]``, is the one that was worst at A0. It lost exactly the 5 ps of new
uncertainty and still meets hold with 4.6 ps. The flow reads that path at 7.6 ps, above the
6 ps repair margin, so the ECO left it alone. Sign-off has the capturing clock at
``gen_tag[4].tag_q[2]`` 3.9 ps later than the flow (193.8 against 189.9 ps, behind the clock
gate ``gen_tag[4].u_gate``) and the data 0.9 ps later, so here the flow reads 3 ps more hold
slack than sign-off.

Sign-off
--------

The whole sign-off of ``signoff/oder_btq_b0.toml`` (``-j 4 --record``, alone on the machine)
took 30 minutes and ended in SIGNOFF PASS with 29 checks passed, none failed and none pending.
Its configuration has the B0 limits, the B0 modes (``constraints/func_b0.sdc`` and
``constraints/shift_b0.sdc``, which source the A0 modes and override the two settings) and a
``[frozen]`` table against the A0 DEF that keeps logic, placement, clock tree, ports, pins, pin
order and outline. Two goals hold the specification's ECO bounds on the shares of A0 instances
added and moved.

::

  PASS  frozen       7 of 7 items passed, 142 s
  PASS  slack        36 of 36 items passed, 493 s
  PASS  electrical   13 of 13 items passed, 491 s
  PASS  goals        3 of 3 items passed, 0 s
  figures: ... setup_slack_ns=0.03272 hold_slack_ns=0.004595 ... eco_added_share=0.011403 eco_moved_share=0
  SIGNOFF PASS oder_btq_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counted 674 cells added, none removed, resized or moved, and 1,357 nets
rerouted. The worst slew is 104.5 ps at SS (``_049457_/A``), IR drop 1.97% (13.8 mV), DRC
and the router's checker found nothing, and power is 102.4 mW against 102.3 mW at A0 (run 006). The
sign-off wrote the B0 figures into ``runs/signoff.csv``.

The project's own checks (``make b0-checks``) passed on the B0 layout: floorplan and chains
(16 chains of 671 to 672 flops), the scan shift simulation through every chain, the clock tree
at SS, TT and FF (301.7 ps insertion, 66.5 ps skew and 66.6 ps transition at SS, the A0
figures of run 006), the SLVT share (0.6%), the hold-buffer area (4,893 cells, 3.66%) and the four-state
reset simulation of the B0 netlist.

Equivalence
-----------

``make b0-equivalence`` proves the B0 netlist equal to the A0 netlist register by register,
from the first cycle and with the scan paths included, in two seconds. Twenty black boxes, the
18 SRAMs among them, are compared at their pins, and glitches on clocks and resets are not
looked for, as in the A0 check against the RTL. It failed
as it should on a copy of the B0 netlist with one AND2 cell changed to an OR2 (56 points differ,
the changed cell named as the suspect). The sign-off's own ``equiv`` check proved the B0
netlist equal to the A0 synthesis netlist.

Open points
-----------

Hold at FF has 4.6 ps in hand at sign-off, less than the 6 ps margin that the ECO repaired
to, because the flow reads the worst path 3 ps more kindly than sign-off does. A later ECO that
needs more hold should raise the margin or repair that path by name. Three compare points of
the sign-off's ``rtl`` check (``u_mdq.upper_held[1..3]``) rest on random cycles, as at A0.
The new buffers saw no extracted parasitics during repair, so slew was repaired to a 10%
margin (108 ps), and the extracted result kept 15 ps below the limit.
