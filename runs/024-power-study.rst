024: power study for the gated SRAM clocks
==========================================

The derivative draws 102.51 mW on the workload at TT in its sign-off (run 021, the same figure in
release run 023), and 92.86 mW of that is in its 20 SRAM macros. The next base,
``oder_btq_compact_lp``, puts a clock gate in front of each of the 24 macro clock pins (the ``clk``
of the 14 tagged banks and the 2 base banks, and the ``wclk`` and ``rclk`` of the 4 queue macros),
enabled by the net that already drives the pin's enable. Before its layout we counted how often each
pin is enabled on the workload and split the derivative's sign-off power into groups, to check the
estimate that the gates remove about 25 mW. Every figure on the SRAMs rests on the kit's abstract
macro views and the limits' stated macro power, so every power figure here is an estimate.

Duty of the macro clock pins
----------------------------

The bench is not changed and names nothing inside the design. A probe module
(``tests/cases/macro_duty_probe.sv``) is compiled beside it and bound to the three macro models and
to ``oder_btq``. At every rising edge of a macro clock pin it notes whether the pin's enable
(``ce_in``, ``wen_in`` or ``ren_in``) was 1 before the edge, exactly as the model samples it, and it
prints its counts when the run ends. ``scripts/macro_duty.py`` runs one run of a level description
with the probe in the simulator and writes ``duty.csv`` and ``duty.txt``. It fails unless the run
ends with BENCH PASS and all 24 pins are counted. ``make macro-duty`` on E1's RTL (``build/e1_src``,
run ``+test=workload``) counted 20,169 rising edges of the block's clock, the bench's own cycle
figure, and these enabled edges:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - macros
     - bank 0 or write clock
     - bank 1 or read clock
   * - tagged table 1 (``gen_tag[1]``)
     - 10,954 (54.3%)
     - 10,794 (53.5%)
   * - tagged table 2
     - 10,156 (50.4%)
     - 9,137 (45.3%)
   * - tagged table 3
     - 9,380 (46.5%)
     - 9,945 (49.3%)
   * - tagged table 4
     - 9,763 (48.4%)
     - 9,512 (47.2%)
   * - tagged table 5
     - 9,682 (48.0%)
     - 9,209 (45.7%)
   * - tagged table 6
     - 8,912 (44.2%)
     - 9,242 (45.8%)
   * - tagged table 7
     - 9,233 (45.8%)
     - 8,777 (43.5%)
   * - base table (``u_lane_base``)
     - 9,915 (49.2%)
     - 7,816 (38.8%)
   * - each of the 4 queue words (``u_mdq.u_word[0]`` to ``[3]``)
     - 13,305 (66.0%)
     - 12,957 (64.2%)

The tagged banks lie between 43.5% and 54.3% (47.7% on average), and the mean over all 24 pins is
53.2%. This confirms the earlier count (tagged banks 44% to 54%, base banks 39% and 49%, queue
66% and 64%). At the first 3 edges of the run every enable is still unknown, because the reset has
not yet reached its registers, and those edges count as not enabled.

The derivative's routed netlist agrees with the RTL count. When the sign-off activity holds no entry
for a clock pin, ``scripts/power_groups.py`` takes the pin's rate from the high time of its enable.
On a copy of run 021's sign-off folder with the 24 clock pins taken out of its activity
(``build/power_study/derived_check``), every derived pin rate lies within 0.1% of the RTL duty, and
the clock pins then come to 29.205 mW against 29.201 mW from the RTL duty.

The same script counts the gated clocks of the level's own RTL (``make macro-duty-lp``, on
``build/lp_src`` from ``make lp-sources``). There each of the 24 pins has exactly one rising edge for
each enabled edge, and the enabled counts equal E1's on every pin. During the 3 unknown cycles at the
start the gated clocks are unknown too. With the delayed-enable variant in tests/cases applied to a
copy of those sources, the run stops on the wrapper's gating assertion and the count fails with it.

Sign-off power by group
-----------------------

``scripts/power_groups.py`` reads a level's ``report.json``, ``power/instances.tsv`` and
``activity/activity.tcl``, the stated macro power of its limits, and the clock pins' internal energy
from the kit's Liberty views of the three macros (1.345 pJ at each rising and each falling edge,
2.690 pJ a cycle). It fails when its macro split, its register split or the instance table does not
add up to the report within 0.01 mW. Run 021's sign-off output
(``make power-groups``):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - group
     - mW
     - share
   * - macros
     - 92.856
     - 90.6%
   * - of which stated macro power (limits: 2.0, 1.2 and 1.2 mW a macro)
     - 35.200
     -
   * - of which Liberty internal power
     - 54.996
     -
   * - of that, the 24 clock pins
     - 54.898
     -
   * - of which switching
     - 0.082
     -
   * - of which leakage
     - 2.578
     -
   * - clock network
     - 2.851
     - 2.8%
   * - of which the 20 macro clock buffers (``clkbuf_sram_*``)
     - 0.377
     -
   * - of which the 144 clock gates
     - 0.092
     -
   * - of which the tree
     - 2.382
     -
   * - sequential
     - 4.528
     - 4.4%
   * - of which 1,910 registers clocked on every edge of their clock
     - 1.944
     -
   * - of which 7,142 registers behind clock gates
     - 2.546
     -
   * - of which 1,832 registers never clocked on the workload
     - 0.038
     -
   * - combinational
     - 2.278
     - 2.2%
   * - total
     - 102.513
     -
   * - leakage in all groups (macros 2.578, standard cells 0.036)
     - 2.614
     -

Each macro clock pin toggles at the full 850.34 MHz in the derivative and draws 2.287 mW. That is
99.8% of a macro's Liberty internal power, and with the stated power it is 51.7% of a tagged bank,
63% of a base bank and 77% of a queue macro (two pins each). The standard cells draw 9.66 mW with
the clock tree, as the plan says (under 10 mW).

What the gates remove
---------------------

A gated pin toggles only on its enabled edges, so its internal power scales with its duty. The
script's own estimate from the RTL duty gives 29.201 mW at the 24 pins, 25.697 mW less than in run
021. The 20 macro clock buffers then switch only behind a gate, which saves about 0.18 mW (0.377 mW
times one less the mean duty of 53.2%). The 24 gates add about 0.02 mW, since the derivative's 144
gates draw 0.64 uW each on average (2.3 uW at most, or 0.05 mW for 24).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - derivative (run 021)
     - gated level (estimate)
   * - macro clock pins
     - 54.90 mW
     - 29.20 mW
   * - macro clock buffers and gates
     - 0.47 mW
     - 0.31 mW
   * - everything else
     - 47.14 mW
     - 47.14 mW
   * - total
     - 102.51 mW
     - about 76.7 mW

The plan's estimate holds: gating removes 25.7 mW at the macro clock pins and about 25.9 mW in all,
of 54.9 mW of clock-pin internal power. The level should land near 76.7 mW against its goal of
85 mW, about 8 mW inside it.

Other items
-----------

After the gates, 35.2 mW (46% of the estimate) is stated macro power, which no design change
moves, and 29.2 mW is clock-pin power of real accesses, which only fewer reads and writes would
lower. That is a change of function, not of this level. Macro leakage (2.578 mW, 128.9 uW a macro in
the Liberty views) is fixed by the macros as well, and the standard cells leak 0.036 mW at TT, so
leakage offers nothing.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - item
     - run 021
     - what could be recovered
   * - stated macro power
     - 35.20 mW
     - nothing, it is the limits' figure per macro
   * - macro leakage
     - 2.58 mW
     - nothing, it is the macro view's own
   * - registers clocked on every edge
     - 1.94 mW
     - about 1.3 mW if the 1,910 registers drew what a gated register draws on average (0.36 uW
       against 1.02 uW), and less for those that need most edges
   * - clock tree
     - 2.38 mW
     - some, by gating larger groups higher in the tree, which the 350 ps insertion and 80 ps skew
       limits make costly
   * - combinational
     - 2.28 mW
     - little, and the sign-off activity comes without cell delays, so glitch power is left out
   * - standard-cell leakage
     - 0.04 mW
     - nothing

The registers clocked on every edge are the one further item of some size. Gating them is worth a
look for a later base, but the 85 mW goal does not need it.

Bad inputs
----------

Each of these exits with 1 and a message. ``make macro-duty-bad`` runs the first two.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - input
     - message
   * - ``macro_duty.py`` on ``+test=no_such_run``
     - the run does not end with BENCH PASS, last line: BENCH FAIL
   * - ``macro_duty.py --log`` on the workload log with the count of ``u_word[2]``'s ``rclk`` taken
       out
     - 3 queue read clocks (fakeregfile_128x64 rclk) counted, not 4
   * - ``macro_duty.py --log`` on the workload log with one count reading ``78l6``
     - cannot read the count
   * - ``macro_duty.py`` on the level's RTL with the delayed-enable variant
     - the simulator exited with 1, last line: BENCH FAIL
   * - ``power_groups.py`` without ``power/instances.tsv``
     - ``power/instances.tsv`` is missing
   * - ``power_groups.py`` with ``clock_power_mw`` taken out of ``report.json``
     - has no figure clock_power_mw
   * - ``power_groups.py`` with a power of ``1.2e-6x`` in ``instances.tsv``
     - line 1000: cannot read
   * - ``power_groups.py`` with one activity line cut short
     - line 500: cannot read
   * - ``power_groups.py --duty`` with a table of two pins
     - the duty table lacks (the other 22 pins)

Commands
--------

``make e1-sources``, ``make macro-duty``, ``make macro-duty-lp``, ``make macro-duty-bad`` and ``make
power-groups`` (the simulator's targets stand in tools/tools.mk), with results in
``build/power_study/``. ``make power-groups-lp`` compares the level with the derivative once the
level is signed off. Today it stops on the missing ``build/signoff/oder_btq_compact_lp/report.json``.

Not checked
-----------

The gated level is not yet signed off, so its power, its gates' and buffers' real cost and the activity
of its gated pins in the sign-off run are unmeasured. If that run's activity does not hold the macro
clock pins, ``power_groups.py`` derives their rates from the enables and labels them so. The RTL count
runs in the simulator at zero delay, and the derivative's activity comes from its own sign-off run
of C0's bench on the routed netlist. The buffer and gate figures above are arithmetic on run 021's
figures, not a run. ``build/lp_src`` was made from the level's RTL patch of commit 6f168d4.
