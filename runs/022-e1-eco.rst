022: E1, the metal-only ECO on the derivative's routed database
================================================================

``make e1`` binds E1's gates (``eco/e1_gates.txt``) to the free spares of the derivative's routed
database (run 021), applies the edit and routes the touched nets again with every cell locked and the
fill in place (``flow/e1/eco.tcl``), then merges the GDS. The edit and the route take about a minute.
``make e1-checks`` runs E1's own checks and ``make signoff-e1`` its sign-off. The figures below are
from commit cb3a3b6, whose layout the release run 023 rebuilt.

First layout and its sign-off
-----------------------------

The first binding used 36 spares (11 NAND2, 11 NOR2, 12 INV, 1 AOI22 and the flop) in 10 clusters of
the north-east region. The router left no violation, E1's own checks passed, and the whole sign-off
(``make signoff-e1 SIGNOFF_FLAGS=--record``) passed 28 checks and failed one, the transition check:
14 pins at up to 137.2 ps against the 120 ps limit in both modes.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 634 s
           fail slew/func/SS: 14 pins over; worst spare_c097_aoi0/A1 0.1372 ns (at most 0.12), spare_c097_nand0/B 0.1372 ns (at most 0.12)

Six pins were the loads of the ``AGE_CMD`` decode, a spare NOR2 with five loads over about 20 um,
and eight were on the QN of address bit 2, which two more loads took to 123.4 ps. The repair is made
only with spares: a spare buffer drives the decode's loads, and another takes bit 2 to both decode
gates. On the next layout the router's timing showed the one inverter of ``AGE_NOW`` at 154 ps on its
three loads, which sit in three clusters; the read of bit 0 now takes ``AGE_NOW`` through an inverter
of its own. That first run wrote E1's figures into ``runs/signoff.csv``, although it failed.
They were later recorded again from a sign-off run of the repaired layout that passed
(``make signoff-e1 SIGNOFF_FLAGS=--record``, SIGNOFF PASS with 29 checks, with the layout rebuilt from the
files of commit 58fbe1e): hold at FF is +8.299 ps instead of +8.3 ps and the wire length 399,446 um
instead of 399,423 um, and the other sixteen figures are unchanged.

The layout
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - result
   * - spares used
     - 39 of 1,500 in 11 clusters, all in the north-east region: 11 NAND2, 11 NOR2, 13 INV, 2 BUF,
       1 AOI22 and the flop ``spare_c081_flop0``
   * - spares left
     - 1,461: 239 NAND2, 239 NOR2, 237 INV, 248 BUF, 124 AOI22, 125 OAI22, 125 XOR2, 124 flops
   * - binding
     - each gate 4.3 um (median) and 12.7 um at most from the mean place of its neighbours
   * - edit
     - 8 loads of the six insertion nets moved, 75 nets touched and routed again, 0 router violations
   * - added clock sink
     - ``spare_c081_flop0`` on ``clknet_leaf_36_clk``, driven by ``clkbuf_leaf_36_clk`` 1.6 um away, one
       of 46 ungated leaves of the ``clk`` tree
   * - scan
     - the flop joins chain 7 (672 flops, the shortest, now 673) between two ``u_retire`` flops,
       with 0.27 um of added wire
   * - metal only
     - 288,067 components, 1,096 pins, 1,767 rows and the die equal; 18 GDS layers below M1
       XOR-empty; mask count 10 (V1, M2, V2, M3, V3, M4, V4, M5, V5, M6), M1, V6 and M7 unchanged
       (the first layout's route also touched V6 and M7, 12 masks)
   * - proof
     - the routed netlist equal to E1's RTL, with the spare flop named as ``u_csr.age_now`` in the
       proof's copy

Worst paths through E1's nets (``build/flow_e1/reports/e1_paths.txt``, the router's timing on the
extracted layout):

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - net
     - SS setup
     - FF hold
     - worst setup path
   * - ``e1_sweep_due``
     - +101.8 ps
     - +95.9 ps
     - ``u_train.trained_count[1]`` to ``trained_count[15]``
   * - ``e1_age_now_n`` (the flop's QN)
     - +592.5 ps
     - +36.2 ps
     - the flop to ``trained_count[15]``; its hold path is the scan chain
   * - ``e1_age_next`` (the flop's data)
     - +265.3 ps
     - +108.2 ps
     - ``u_apb.addr_q[7]`` to the flop, an APB-domain path under the crossing bound
   * - ``e1_read_value_0``
     - +343.7 ps
     - +89.3 ps
     - ``u_apb.addr_q[11]`` to ``u_apb.response_rdata[0]``
   * - ``e1_age_cmd``
     - +213.2 ps
     - not timed
     - ``u_apb.addr_q[7]`` to ``u_csr.aging_period[1]``, under the crossing bound

The worst setup path of the block stays the derivative's lane path (+70.8 ps in the router's timing,
+85.3 ps at sign-off), and hold at FF stays +10.3 ps in the router's timing.

Own checks on the repaired layout (``make e1-checks``, all pass): floorplan (the derivative's outline,
pins and orientations), scan shift through 16 chains of 10,758 flops with the used spare counted in
its chain and the other 124 spare flops on tie nets, clock at SS 219.8 to 267.7 ps and 47.9 ps skew
over 10,709 sinks with the added sink at 244.5 ps (TT 35.8 ps, FF 32.0 ps skew), clock transition
71.0 ps, SLVT 0.6%, hold buffers 5.75%, the four-state reset simulation of E1's RTL and routed
netlist, the proof against E1's RTL, the metal-only comparison and the frozen except list. Sign-off's
electrical, slack, frozen and clocks checks passed on it (``signoff run ... --only
electrical,slack,frozen,clocks``); the whole sign-off is the release run 023.
