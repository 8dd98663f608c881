013: the C0 functional ECO on the routed B0 database
====================================================

C0 adds ``TABLE_CTRL`` (the allocation bar and a revision field) as a functional ECO on B0's routed
database. The patched RTL (``eco/c0_rtl.patch``) was synthesized with A0's script and settings:
46,867 cells against A0's 46,833, with 10,757 registers (the seven ``u_csr.alloc_off`` flops are
new). Synthesis estimated -127.5 ps of worst slack with ideal clocks, against -95.8 ps for the
released RTL, from the longer allocation choice. Every step below ran in ``build/flow_c0`` with the
scripts of the commit that it names; the flow's figures are its own timing, and the sign-off
figures come from ``signoff run signoff/oder_btq_c0.toml``.

Matching by value
-----------------

``scripts/eco_patch.py`` simulates B0's routed netlist and the patched synthesis on 32,768 shared
random patterns. The first version (before commit 4ddc7f5) matched every informative net of the
new netlist to a B0 net of equal values and copied the rest. It had two faults that the proof of the
edit showed at once:

- It matched nets whose values were all 0 to a tie cell. The write decode of ``TABLE_CTRL`` is
  such a net (the access needs the tables cleared, a write and one address), so the seven new flops
  never loaded. The proof named their data inputs.
- The read of ``TABLE_CTRL`` differs from B0's only on patterns that were never drawn, so the
  APB response registers (``response_rdata`` bits 6 to 0 and 28, ``response_error``) looked
  unchanged and kept B0's logic.

Since then a net that depends on a new register, or that matches no B0 net, is never taken from B0
(it is tainted), nets with fewer than 24 ones or zeros are never matched, and the registers that a
proof names come back as changed sinks.

Bar points (tried and dropped)
------------------------------

Commit 4ddc7f5 first tried to add the bar where B0 already computes a table's candidacy: for each
new register, the B0 nets high on every pattern where that register alone changes a sink were tried
as the place of an AND with the register. For six tables a net passed on all 32,768 patterns (for
T1, net ``_039822_`` with 2,033 ones, about one pattern in 16 as the candidacy of T1 should be); for
T3 the best net left 26 of 60 changed sinks wrong, because B0 spreads T3's candidacy over several
nets. The proofs then named the request registers of T1 (round 1) and T2 (round 3) as different on
patterns that were not drawn, and once T3's sinks took the copy, every bar gate was left without a
load. The final patch of that version was the copy alone, after four rounds. The bar points were
removed in commit 01ae7b6.

The edit
--------

The edit (``make c0-edit``, commit 01ae7b6) took two rounds:

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 54

   * - round
     - cells added
     - B0 cells removed
     - proof
   * - 1
     - 259
     - 184
     - NOT-EQUIVALENT: the data of the nine APB response registers, ``response_rdata``
       bits 6 to 0 and 28 and ``response_error`` (as in runs 014 and 015, whose logs are kept;
       run 013's round logs were replaced by the later runs in the same folder)
   * - 2
     - 318
     - 242
     - EQUIVALENT, register by register, with ``scan_en`` held at 0

The 318 cells are the seven flops (scan flops of the same size), the write decode and read path of
``TABLE_CTRL`` and the allocation choice between the bar and the changed registers: the seven
``decoded_need`` bits, the LFSR and 56 bits of the lanes' request registers. The 242 removed cells
are B0's old choice logic and response path, which nothing reads any more. The new flops joined
clk leaves ``clknet_leaf_43_clk`` (five) and ``clknet_leaf_47_clk`` (two), each driver 2.6 to 5.0 um
away, and went into chains 2, 10 (two each), 3, 1 and 7. Chains 2 and 10 had 671 flops, so the
16 chains now hold 672 or 673. Three insertions added 80 to 160 um of scan wire, since the shortest
chain at the time ran far from ``u_csr``.

Routing and repair
------------------

The first routing stage repaired before routing, with B0's parasitics for B0's nets and none for
the new ones, which repair then took as free. After extraction the layout missed setup by
**-124.1 ps** at SS, from a lane's queue entry through 14 copied cells into ``tag_request``, and
181 pins missed the 120 ps transition limit. The stage now routes the edit first, extracts, and
repairs on those parasitics. With every cell locked, repair sized nothing (setup stayed at
-116.1 ps); with the new cells free and B0's locked, setup repair by sizing, threshold swap and
buffering reached +12.6 ps:

.. code-block:: text

   edit routed and extracted: SS setup -117.9 ps, FF hold 6.1 ps, SS hold 28.8 ps, slew misses 280
   after slew repair: SS setup -116.7 ps, FF hold 6.1 ps, SS hold 28.8 ps, slew misses 0
   after setup repair: SS setup 10.7 ps, FF hold 6.1 ps, SS hold 28.8 ps, slew misses 0
   instances against B0: 59804 placed cells, 357 added (0.60%), 0 moved (0.00%), 0 resized, 242 removed; 714 nets rerouted
   extracted after the ECO: SS setup 20.5 ps, FF hold 6.1 ps, SS hold 28.8 ps, slew misses 0

Repair added 39 buffers (32 of them BUFx2). No B0 cell moved or changed size, and detailed routing
ended with no violation.

Sign-off
--------

The first sign-off run (commit 6fc876e, before the port fix) passed 28 checks and failed two:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 458 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for oder_btq_c0: run once with --record, and commit it

The copied reset logic of the new flops read ``rst_n`` at the port, ahead of its buffer, because
the copy stopped at input ports. It now takes an input port at its buffer's output, as B0 does
(commit 01ae7b6); the edit and the routing stage were run again, with the same cell counts, and
``rst_n`` has no other load.

The recorded run (``signoff run signoff/oder_btq_c0.toml -j 4 --record``, commit 008a694 with the
changes of this record, 30 minutes) gave SIGNOFF PASS with 29 checks; antenna (the kit has no
antenna rules), rebuilt, levels and faults had nothing to judge, and record is not judged in a
recording run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - C0 (run 013)
     - B0 (release 1.1, run 012)
   * - setup WNS, func, SS
     - +32.6 ps
     - +32.6 ps
   * - hold WNS, FF (10 ps uncertainty)
     - +5.9 ps
     - +6.1 ps
   * - worst data transition, SS
     - 113.4 ps (``u_csr.alloc_off[4]`` scan input)
     - 105.8 ps
   * - static IR drop, VDD and VSS
     - 1.77%, 1.20%
     - 1.77%, 1.20%
   * - cells added, removed, resized, moved
     - 357 (0.60%), 242, 0, 0
     - 675 (1.14%) added against A0, none moved
   * - nets rerouted (sign-off's count)
     - 999
     -
   * - placed cells, cell area
     - 59,899, 8,437 um2
     - 59,784, 8,425 um2
   * - power on the workload, leakage at TT
     - 102.43 mW, 2.61 mW
     - 102.40 mW
   * - coverage, mutants (patched RTL)
     - 100% lines, 99.72% branches; 29 of 30, 18 of 20 control
     - the same on the released RTL

The worst data transition is the scan input of a new flop at the end of 81 um of scan wire,
7 ps under the limit. The ten released runs and ``test=table_ctrl`` passed on the patched RTL
(bench) and on the synthesized and routed C0 netlists from three random starts and from all ones
(gatesim, 22 items). ``equiv`` proved the routed netlist equal to the patched synthesis and ``rtl``
the patched RTL equal to it. ``frozen`` passed all seven items with the 249 listed exceptions
(242 removed cells and 7 added clock sinks), and the goals held 0.60% added and 0.00% moved
against caps of 1% and 0.5%. ``runs/013-c0-changes.txt`` lists every cell added, removed,
resized or moved and the 714 nets that the two routing sessions rerouted, as the routing stage
wrote them; sign-off's count of 999 also takes in neighbouring nets whose wires the router moved.

Own checks (``make c0-checks``, all passing): the floorplan targets; the shift through all 16
chains (10,757 flops); clock insertion at most 303.4 ps and skew at most 66.3 ps over 10,708 clk
sinks at SS (199.9 and 43.8 ps at FF), largest clock transition 67.8 ps; SLVT 0.6% of 59,899
cells; hold buffers 3.65% of the cell area; the four-state reset simulation of the patched RTL and
of the C0 netlist; the proof of the routed C0 netlist against the patched RTL; and the frozen
except list against the ECO's changes (``make c0-frozen-except-bad`` shows that check failing on a
list with one cell more).

Not done
--------

- No bar point survives, so the patch copies the whole allocation choice behind the bar (most
  of the 311 copied cells) instead of seven AND gates. The cap is met, but a smaller patch would need
  a bar that follows B0's own spread of T3's candidacy.
- Three scan insertions add 80 to 160 um of wire. The shift simulation passes and shift timing has
  4.87 ns of setup slack, but the chains were not reordered.
- Hold at FF is +5.9 ps at sign-off, 0.2 ps under B0's +6.1 ps.
