009: size of each unit at seven tables
======================================

The split of the block by unit in the Size section of the Oder-BTQ
specification came from a separate quick synthesis at six tables that no run
recorded. At commit 39ce13a we synthesized the frozen RTL of commit bdb1fd0
(``NUM_TABLES`` = 7) at the slow corner, with the libraries, constraints,
register policy and effort
of the flat synthesis, but with ``btq_mdq``, ``btq_retire``, ``btq_train``,
``btq_lane``, ``btq_csr`` and ``btq_apb`` kept as modules. Constants still
pass into a kept module and unread outputs are removed, as in the flat run,
so the base lane, whose tag, operation and counter inputs are tied to zero,
comes out as a variant of its own. Smaller modules (clock gates,
synchronizers, the pending-update buffer slices and the SRAM wrappers) are
flattened into the unit that holds them.

``make unit-size`` ran the synthesis on four threads in 12 seconds and
counted the cells of each module of the netlist in ``build/units``. Cells
include the macros, which are four register files in the queue and two SRAMs
in each lane.

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - cells each
     - flip-flops each
     - clock gates each
   * - ``btq_mdq``
     - 1
     - 6,688
     - 1,839
     - 22
   * - ``btq_retire``
     - 1
     - 4,423
     - 1,386
     - 7
   * - ``btq_train``
     - 1
     - 3,393
     - 1,217
     - 11
   * - ``btq_lane``, tagged
     - 7
     - 3,780
     - 684
     - 12
   * - ``btq_lane``, base
     - 1
     - 3,664
     - 675
     - 12
   * - ``btq_csr``
     - 1
     - 1,682
     - 394
     - 0
   * - ``btq_apb``
     - 1
     - 352
     - 110
     - 0
   * - top (transport, credit and reset registers)
     - 1
     - 736
     - 341
     - 8

The top holds 337 transport and credit registers and the four flops of the
two reset synchronizers, and 339 of its 346 inverters sit behind register
outputs. The counts add up to the whole netlist::

    module                         copies   cells  flops  gates macros  first instance
    ...
    total                                   47398  10750    144     20
    flat netlist                            46833  10750    144     20
    kept modules add 565 cells (+1.2%)

The flat netlist of the main build has the 46,833 cells of run 001 at seven
tables, so the kept borders cost 565 cells (1.2%), with the same flip-flops
and clock gates. The sign-off size check of run 006 counts 46,581 cells on
the routed layout, buffers and ties aside, 1.7% below this total. Against
that earlier split at six tables, the training unit comes out 35% larger
and the top more than twice as large, while the other units differ by 12% or
less.

Given the flat netlist in place of the kept one, the counting script fails
(``FAIL: oder_btq ... keeps no module``), as it does when the netlist given
for comparison is not flat. The netlist of this run serves the count
alone. Its timing, equivalence with the RTL and layout were not checked, and
the counts leave out what layout changes and adds (the scan flop swap, hold
and port buffers, and the clock trees).
