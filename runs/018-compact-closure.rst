018: sign-off of the compact derivative
=======================================

Step 7 of run 017 is the derivative's layout: C0's netlist at 68% starting utilization in a
120.53 x 241.11 um die, with the settings of commit 4a93d30 (reordered with the same layout in commit
88409cb). ``make signoff-compact SIGNOFF_FLAGS=--record`` at commit 88409cb ran the own checks and
then ``signoff run signoff/oder_btq_compact.toml -j 4 --record``, in 22 minutes in all (the sign-off
run 21 minutes).

Sign-off gave **SIGNOFF PASS** with 28 checks passing and frozen, antenna, rebuilt, levels, faults
and record not applicable (``record`` wrote the 18 figures to ``runs/signoff.csv``).
``runs/018-signoff-excerpt.txt`` holds the verdict lines and the main items.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - limit
     - derivative
     - A0 (run 008), B0
   * - setup at SS (func)
     - 0
     - +82.5 ps, retire pairing (``u_retire.fresh`` to ``open_id``)
     - +32.6 ps, +32.6 ps
   * - hold at FF, 10 ps uncertainty
     - 0
     - +15.4 ps (+27.4 ps at TT, +46.4 ps at SS)
     - B0 +6.1 ps
   * - data transition
     - 120 ps
     - 110.8 ps at SS (``hold15137/A``)
     - B0 105.8 ps
   * - port skew of ``clk``, clock transition at TT
     - 58.8 ps, 60 ps
     - 13.6 ps, 43.6 ps
     - 29.4 ps, 42.0 ps
   * - static IR drop
     - 3%
     - 1.59% VDD (11.1 mV), 1.40% VSS, both at ``u_mdq/u_word[1]``
     - 1.77%, 1.20%
   * - power on the workload
     - recorded
     - 102.58 mW, 92.85 mW in the SRAMs, 2.62 mW leakage
     - 102.4 mW
   * - die, aspect
     - 29,100 um2, 1.98 to 2.02
     - 29,061 um2, 2.0004
     - 37,116 um2, 1.9996
   * - utilization after routing (cells and macros over the core)
     - recorded
     - 73.8%
     - 55.8%
   * - cells
     - 48,000 planned
     - 46,620 (46,867 synthesized, 65,503 placed)
     - 46,581 (59,109 placed)
   * - wire length
     - recorded
     - 393,584 um
     - about 410,000 um
   * - DRC, LVS, router
     - no error beyond a stock block's
     - 0 violations, pass, 0 violations, 0 opens
     - the same
   * - testbench
     - C0's eleven runs
     - pass on the patched RTL and on the synthesized and routed netlists (``bench``, ``gatesim``)
     -
   * - coverage, mutants
     - 90%; 85% and 70%
     - 100% and 99.72%; 29 of 30 and 18 of 20, the three released survivors
     - the same

The own checks ran first in the same make. All but the floorplan check passed: the chain trace
stopped at a CKINVDCx20 that transition repair after global routing had put on the path from the
last flop of chain 13 to ``scan_out[13]``, a cell family that the trace did not follow. Commit
6a9b5be adds it to the trace, and ``make compact-final-checks`` on the same layout then passed every
own check:

.. code-block:: text

   check_floorplan: outline 120.53 x 241.11 um (2.000:1), starting utilization 67.99%, 10757 scan flops,
     chains 672 to 673 flops: PASS
   check_scan_shift: PASS, 16 chains, 10757 flops
   clk SS 10708 sinks 223.9 to 265.3 ps, skew 41.3 ps; largest clock transition 70.0 ps
   clk TT 10708 sinks 176.1 to 208.8 ps, skew 32.7 ps; largest clock transition 60.6 ps
   clk FF 10708 sinks 151.3 to 180.0 ps, skew 28.7 ps; largest clock transition 57.5 ps
   PASS: SLVT share 0.6% of 65503 standard cells (limit 28%)
   PASS: hold buffers 8247, 521.9 um2, 5.87% of the standard-cell area (limit under 10%)
   RESET XCHECK PASS (patched RTL and routed netlist)
   routed netlist against the patched RTL: EQUIVALENT (exit 0), scan_en held at 0

Against A0 the derivative has 50 ps more setup slack. Step 5 of run 017, without the setup repair
after global routing and with BUFx8 SRAM clock buffers, signed off at +29.2 ps, so most of the gain
comes from those two settings. It keeps 9 ps more hold at FF than B0, whose ECO repaired hold to the
10 ps uncertainty on A0's routed layout, while the derivative's stages aim at 20 ps over it from the
start. It draws the same power on the workload in 78% of the area. The IR drop is lower than A0's
at the same worst place, queue word 1; the cause was not analysed.

Not checked: the sign-off DRC deck ran on 65 of the die's 325 windows, as it does at every level.
The SRAM views are typical only, so timing, power and IR that involve them are estimates.
