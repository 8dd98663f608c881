===========================
Oder-BTQ integration notes
===========================

Oder-BTQ stands in the core as one hard block of 136.242 by 272.430 um, with
the front end on its west edge, the ROB on its east edge and the core's APB on
its north edge. The block exists at seven released levels and a wide derivative for the next core
(section Wide derivative). A0 is the routed layout at
850 MHz, and B0 is the timing ECO on the A0 database, which adds 640 cells and
keeps A0's placement, clock tree, pins and outline. ``oder_btq_1g`` is the
1.0 GHz speed grade, built from the same RTL to GDS in A0's outline with A0's
pins, for the core's faster bin. Every level is laid out from the RTL of
commit 49201fe, and all three passed their recorded sign-off runs in run 030.
B0 and the grade each replace A0 in the core,
so the views of every level name the cell ``oder_btq`` and only their folder
tells them apart.

C0 is a functional ECO on the routed B0 database that adds an allocation bar
for each tagged table (section Revision C0). It passed sign-off in run 013 and
in the release 1.2 run, run 014, which also wrote and checked its views, and
its recorded sign-off run in run 030 on B0 of the same run. C0 replaces B0 in
the core.

The compact derivative, ``oder_btq_compact``, has C0's function in a smaller
die of 120.528 by 241.110 um (section Compact derivative). It passed its
recorded sign-off run in run 030. It replaces C0 in a core floorplan that has the smaller hole for it.

E1, ``oder_btq_compact_e1``, is a metal-only ECO on the routed database of the
derivative with spare cells. It adds a register with which software requests
an aging sweep (section Revision E1), and it replaces the derivative in the
same hole. It passed its recorded sign-off run in run 030.

``oder_btq_compact_lp`` is the derivative's next full-layer base, with E1's
function and a clock gate in front of every SRAM clock pin (section Next base
with gated SRAM clocks). It passed its recorded sign-off run in run 030 and follows E1 in the
same hole.

Views
=====

``make handoff`` writes the views of the eight levels, reads each view back,
and then compares the pin order and abstract of B0 and of the grade with those
of A0, those of C0 with B0's, the order of the derivative's signal pins along
each edge with A0's, and the pin order and abstract of E1 and of the next base
with the derivative's. ``make handoff-a0``, ``make handoff-b0``, ``make
handoff-1g``, ``make handoff-c0``, ``make handoff-compact``, ``make
handoff-e1`` and ``make handoff-lp`` write and check one level alone.

.. list-table::
   :header-rows: 1
   :widths: 8 28 34 30

   * - Level
     - Folder
     - Made from
     - Modes
   * - A0
     - ``build/handoff/oder_btq``
     - the routed A0 database in ``build/flow`` (run 030)
     - functional and scan shift, as signed off in run 030
   * - B0
     - ``build/handoff/oder_btq_b0``
     - the B0 ECO database in ``build/flow_b0`` (run 030)
     - the same modes with the B0 hold uncertainty of 10 ps and data
       transition limit of 120 ps, as signed off in run 030
   * - 1.0 GHz grade
     - ``build/handoff/oder_btq_1g``
     - the grade's routed database in ``build/flow_1g`` (run 030)
     - functional mode at 1000 ps with A0's port delays, B0's 10 ps hold
       uncertainty and 120 ps transition limit; scan shift as B0's
   * - C0
     - ``build/handoff/oder_btq_c0``
     - the C0 ECO database in ``build/flow_c0`` (run 030)
     - B0's modes, since C0 adds no port
   * - Compact derivative
     - ``build/handoff/oder_btq_compact``
     - the derivative's routed database in ``build/flow_compact`` (run 030)
     - B0's modes, since the derivative adds no port
   * - E1
     - ``build/handoff/oder_btq_compact_e1``
     - the E1 ECO database in ``build/flow_e1``, made in metal on the
       derivative's routed database (run 030)
     - B0's modes, since E1 adds no port
   * - Next base
     - ``build/handoff/oder_btq_compact_lp``
     - the level's routed database in ``build/flow_lp`` (run 030)
     - B0's modes, since the level adds no port

Run 030 wrote and compared the views of every level laid out again from the
mended RTL, in a clean clone of commit b70e6cd, and every comparison passed.
A0's and the derivative's pin order, abstract and outline also equal those of
release 1.5, so the core's floorplan keeps the same hole.

Each folder holds the same set of views.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - Files
     - Contents
   * - Layout
     - ``oder_btq.gds``
     - The routed layout merged with the kit's cell layouts. The SRAMs are
       empty cells.
   * - Abstract
     - ``oder_btq.lef``
     - Outline and pins. M1 to M8 are blocked over the whole block, and M9
       holds only the supply straps, so the core can route on M9 between them.
   * - Timing models
     - ``oder_btq_SS.lib``, ``oder_btq_TT.lib``, ``oder_btq_FF.lib``
     - One model a corner, each written in a session of its own from the
       routed database and its parasitics, with the functional mode less its
       port driving cells.
   * - Netlist
     - ``oder_btq.v``
     - The routed netlist with the scan chains stitched.
   * - Parasitics
     - ``oder_btq_SS.spef``, ``oder_btq_TT.spef``, ``oder_btq_FF.spef``
     - The extracted parasitics. The kit has one set of extraction rules, so
       the three files are the same.
   * - Constraints
     - ``oder_btq_func.sdc``, ``oder_btq_shift.sdc``
     - Both modes as written on the routed database, with propagated clocks.
   * - Pin order
     - ``oder_btq_pins.csv``
     - Every pin with its direction, edge, layer and centre (see Pins).

Each level's views are read back against the ports of its routed DEF. The
abstract must have the die's size, each signal pin on one layer from M1 to
M7, the supply pins on M9 and obstructions on M1 to M8 only. Each timing model
must parse and hold all ports and timing arcs, and the pin order must list
each port once. Because the ECO keeps pins and outline, and the grade is built
in the released outline with the released pins, the pin order and abstract of
B0 and of the grade must then equal A0's pin by pin and shape by shape, and
C0's must equal B0's. This
comparison failed as it should on copies of the B0 views with ``clk`` moved
10 um west, once in the pin order and once in the abstract, and named ``clk``
both times. The derivative has another outline, so only its order is held: each
signal pin must stand on A0's edge at A0's place along it. That comparison
failed as it should, naming ``clk``, on a copy with ``clk`` moved just west of
its neighbour. ``make handoff-frozen-bad`` repeats these tests.

Pins
====

The signal pins sit on the die edges, each on a track of its layer, and the
supply pins are M9 straps over the core. The pin order file lists each pin
with its centre in um from the south-west corner. It runs edge by edge (north,
east, south, west), along each edge from its lower coordinate, and ends with
the supply straps. The south edge has no pins. The positions below are those
of A0's final DEF in run 030, and B0 keeps them.

.. list-table::
   :header-rows: 1
   :widths: 34 8 9 25 24

   * - Interface
     - Pins
     - Edge
     - Layers
     - Along the edge (um)
   * - Metadata write and redirect (``md_``, ``rdr_``)
     - 355
     - west
     - M6
     - 203.0 to 270.2, beside the queue tile
   * - Prediction of tables 1 to 7 (``pred_idx``, ``pred_row``)
     - 511
     - west
     - M6, and M4 and M6 in turn from 153.2 to 170.5
     - 2.4 to 170.5, each table beside its tile
   * - Base table prediction (``pred_base_idx``, ``pred_base_row``)
     - 72
     - west
     - M6
     - 2.3 to 23.6
   * - ``pred_valid``, ``pred_rsp_valid``
     - 2
     - west
     - M6
     - 86.0 and 86.9
   * - Retire (``ret_``)
     - 35
     - east
     - M4 and M6 in turn
     - 251.2 to 268.2
   * - Scan and test (``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``)
     - 34
     - north
     - M5 and M7 in turn
     - 53.1 to 69.6
   * - Resets and APB (``rst_n``, ``apb_rst_n``, ``apb_clk``, ``apb_p``)
     - 84
     - north
     - M5 and M7 in turn
     - 81.4 to 123.0
   * - ``clk``
     - 1
     - north
     - M7
     - 134.2
   * - ``VDD``, ``VSS``
     - 2
     - over the core
     - M9
     - see Supplies

Pins on the west edge stand at least 0.128 um apart, and those on the east and
north edges 0.5 um apart. M4 is blocked beside the macros that are flush with
the west edge, so the west pins there use M6 alone. Only the pins of table 7
above the west column of tiles alternate between M4 and M6.

Clocks
======

``clk`` (1176 ps at A0 and B0, 1000 ps in the grade) enters on M7 at 134.224 um on the north edge, 2 um from the
north-east corner, where the core's clock spine ends beside the ROB. The
block's tree starts from a root buffer at that pin. ``apb_clk`` (10 ns,
asynchronous to ``clk``) enters on M5 at 82.428 um among the APB pins.

The table gives the clock latency from each pin to the block's sinks at each
corner, as the project's clock check measured it on the extracted A0 layout
of run 030. It is the arrival of the rising edge at each sink, with the
functional mode's 5% late derate and its BUFx4 driver on the pin. The ``clk``
tree has 10,701 sinks, 24 of them SRAM clock pins, and the ``apb_clk`` tree
has 74. The mean is taken over the same sinks.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - ``clk`` min (ps)
     - ``clk`` mean (ps)
     - ``clk`` max (ps)
     - ``clk`` skew (ps)
     - ``apb_clk`` min (ps)
     - ``apb_clk`` max (ps)
   * - SS
     - 233.9
     - 266.1
     - 294.2
     - 60.3
     - 53.7
     - 59.1
   * - TT
     - 184.2
     - 205.4
     - 229.4
     - 45.2
     - 40.3
     - 44.7
   * - FF
     - 158.6
     - 173.9
     - 195.7
     - 37.1
     - 33.7
     - 37.4

The core's spine must reach the ``clk`` pin earlier than the core's own
registers by about the block's mean latency, so that the block's registers
line up with the core's across the interfaces. The core's own driver replaces
the BUFx4, so the latency in the core differs slightly from these figures. The
timing models already carry the latency in their arcs (setup and hold are
given at the pin), so a top that times the block by them adds none of its own.

B0 keeps A0's clock tree unchanged, which the frozen check of the B0 sign-off
confirmed, and the clock check on the B0 layout measured the same minimum,
maximum and skew as A0 at each corner (run 030).

The grade has a clock tree of its own, built by the same stage with the same
settings, and the same sinks. The clock check measured it on the grade's
extracted layout (run 030):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - ``clk`` min (ps)
     - ``clk`` mean (ps)
     - ``clk`` max (ps)
     - ``clk`` skew (ps)
     - ``apb_clk`` min (ps)
     - ``apb_clk`` max (ps)
   * - SS
     - 227.9
     - 259.6
     - 285.4
     - 57.5
     - 55.3
     - 59.7
   * - TT
     - 179.3
     - 199.5
     - 220.2
     - 40.9
     - 41.7
     - 45.3
   * - FF
     - 154.3
     - 168.5
     - 186.7
     - 32.4
     - 35.1
     - 38.0

The grade's mean latency is within 7 ps of A0's at every corner, so the core's
spine can reach the pin at the same time for either level.

Supplies
========

The supply pins are the M9 straps of the block's grid, 1.6 um wide and running
from 2.151 to 270.279 um along the whole core height. Each net has a strap
every 10.8 um.

.. list-table::
   :header-rows: 1
   :widths: 12 12 46 30

   * - Net
     - Straps
     - Centres from the west edge (um)
     - Feed points (um from the south edge)
   * - ``VDD``
     - 12
     - 5.68, then every 10.8 up to 124.48
     - 11, 61, 111, 161, 211 and 261
   * - ``VSS``
     - 13
     - 3.08, then every 10.8 up to 132.68
     - 11, 61, 111, 161, 211 and 261

The sign-off IR analysis feeds each strap at points 50 um apart along its
length, where the core's grid crosses it. On that basis the static drop of A0
was 1.77% (12.4 mV) on VDD and 1.20% (8.4 mV) on VSS at 102.71 mW, and that of
B0 the same to 0.01 mV at 102.78 mW (run 030). With the SRAM powers scaled to
1.0 GHz the grade's drop was 2.08% on VDD and 1.41% on VSS at 120.54 mW (run 030). The
core must feed every strap at least that often, because these figures count
from the feed points down (Oder-BTQ specification, section Power grid).

What the core must provide
==========================

The block relies on the core's fetch unit, ROB and grid as listed in Oder-BTQ
ports and registers, section Integration requirements. That list covers the
spread of the bank bit in the fetch hash, how soon fetch stops predicting
while ``md_ready`` is low, the order of fetch and ROB traffic after the core
reset, and the 50 um feed pitch above. With C0, the core's
boot also follows the order given under Revision C0 whenever a table is
barred.

Revision C0
===========

C0 replaces B0 in the core with the same pins and abstract. It keeps B0's
outline, macros, pins, pin order and clock tree. Its seven new flops join one
leaf of that tree, and it adds 323 cells (0.55% of B0's instances) and
removes 241 (run 030). Its views name the cell ``oder_btq`` like those of the
other levels, and their pin order and abstract equal B0's. Its clock insertion
(at most 294.7 ps at SS against 294.2 ps) and IR drop (1.77%) are B0's within
0.5 ps, its setup slack is +22.1 ps against B0's +43.7 ps, and its hold slack
at FF is +5.2 ps against B0's +5.3 ps (run 030), so the margin that the core's
flat timing should leave at the block's inner paths is the same as for B0.

C0 adds one register, ``TABLE_CTRL`` at 0x040, whose ``ALLOC_OFF`` bits bar
tagged tables from allocation. Every other register, ``CTRL`` and ``ID``
included, reads as on B0, and software written for B0 runs unchanged.
Software tells C0 apart by reading ``TABLE_CTRL``, which fails with
``apb_pslverr`` on the earlier levels and returns ``REVISION`` 1 on C0
(Oder-BTQ ports and registers, section Registers).

A core reset clears ``ALLOC_OFF`` together with the tables, and an APB reset
alone keeps it. After a core reset every APB access fails with
``apb_pslverr`` until the tables have been cleared, which ends two or three
``apb_clk`` cycles after ``md_ready`` first rises. A barred table that must
stay empty therefore needs this boot order:

1. Release ``rst_n`` with the ROB held from retiring. Fetch may predict and
   write blocks once ``md_ready`` rises, and the queue fills.
2. Repeat an APB read (``ID`` for example) until it completes without
   ``apb_pslverr``.
3. Write ``TABLE_CTRL`` and wait until the write has completed.
4. Let the ROB send its first retire record.

If the ROB retires before step 3 has completed, a mispredict can allocate
into the barred table, and once the bar is set nothing replaces that entry.
Where the tables need not stay empty, the bar may be written at any time and
applies to the blocks trained after it (Oder-BTQ specification, section
Functional ECO C0). An APB reset alone needs no new write.

Compact derivative
==================

The derivative replaces C0 where the core's floorplan gives the block a hole of
120.528 by 241.110 um (29,061 um2, 78% of A0's 37,116 um2) instead of A0's
136.242 by 272.430 um. Its function, registers and boot order are C0's, and
software tells it apart from B0 as it does C0, by ``TABLE_CTRL``. Its tiles keep
A0's arrangement, so every signal pin stands on A0's edge in A0's order along
it, and only the positions of the pins above the table field and on the north
and east edges change. The order file lists them.

.. list-table::
   :header-rows: 1
   :widths: 34 9 29 28

   * - Interface
     - Edge
     - Derivative (um)
     - A0, B0, grade and C0 (um)
   * - ``md_``
     - west
     - 171.7 to 226.3
     - 203.0 to 257.6
   * - ``rdr_``
     - west
     - 226.5 to 238.9
     - 257.8 to 270.2
   * - ``pred_`` of every table, ``pred_valid``, ``pred_rsp_valid``
     - west
     - 2.3 to 170.4, the same places
     - 2.3 to 170.5
   * - ``ret_``
     - east
     - 219.9 to 236.8
     - 251.2 to 268.2
   * - Scan and test
     - north
     - 46.0 to 62.5
     - 53.1 to 69.6
   * - Resets and APB
     - north
     - 69.7 to 111.1
     - 81.4 to 123.0
   * - ``clk``
     - north
     - 118.5, 2 um from the north-east corner
     - 134.2
   * - ``VDD`` straps on M9
     - over the core
     - 11, at 5.68 and then every 10.8 up to 113.68
     - 12, up to 124.48
   * - ``VSS`` straps on M9
     - over the core
     - 11, at 3.08 and then every 10.8 up to 111.08
     - 13, up to 132.68

The straps run from 2.151 to 238.959 um, and the sign-off IR analysis fed each
at 11, 61, 111, 161 and 211 um from the south edge. On that basis the static
drop was 1.59% (11.2 mV) on VDD and 1.40% (9.8 mV) on VSS at 102.85 mW (run
030). The core must feed every strap at least every 50 um, as for the other
levels.

The derivative is signed off at B0's limits. Its hold slack at FF is +12.5 ps
and its setup slack at SS +68.1 ps (run 030), against B0's +5.3 and +43.7 ps,
so it leaves the core's flat timing more margin at the block's inner paths than
B0 and C0. Its clock tree is shorter, with at most 259.3 ps of insertion at SS
against 294.7 ps for C0 (run 030), so a top that balances its tree to the block's clock
latency must use the derivative's own timing models.

Revision E1
===========

E1 replaces the compact derivative in the core. It is made in metal and via
layers alone on the derivative's routed database, which carries spare cells in
no path for such a change (Oder-BTQ specification, section Spare cells in the
compact derivative). E1 therefore keeps the derivative's die, macros, cells,
pins, pin order and abstract, and its views are the same set, checked against
the derivative's pin by pin and shape by shape. Only metal and via layers
change, and the metal-only check lists which ones, so the core knows the masks
that the change needs: twelve, V1 to M7, with M1 unchanged (run 030). On the
derivative of the earlier RTL it took ten, V1 to M6 (runs 022 and 023). E1 adds one sink to the derivative's clock tree and moves
no tree cell. Its timing models are its own, written from its routed database.

E1 adds one register, ``AGE_CMD`` at 0x044, with which software requests an
aging sweep at a moment it chooses, for example after a context switch. A
write of 1 to bit 0 (``AGE_NOW``) asks for one sweep after the next trained
block, and the bit reads 1 until the sweep starts (Oder-BTQ ports and
registers, section Aging on request). Every other register reads as on the
derivative, and software written for C0 runs unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Level
     - ``TABLE_CTRL.REVISION``
     - 0x044
   * - A0, B0, 1.0 GHz grade
     - register unmapped
     - unmapped, an access fails with ``apb_pslverr``
   * - C0, compact derivative
     - 1
     - unmapped, an access fails with ``apb_pslverr``
   * - E1
     - 2
     - ``AGE_CMD``

Software finds ``AGE_CMD`` by reading ``TABLE_CTRL``. ``REVISION`` 2 or more
means that the register is there. The read is made once another register has
been read without error, as under Revision C0, since every access fails during
reset and clearing.

A sweep stops training while its rows are issued, about 515 cycles in the
workload run (run 004). The block meets its training-rate goal of two trained
blocks in three with the periodic sweeps alone, at any ``AGING_PERIOD`` down to
its floor of 4,096. Requested sweeps come on top of the periodic ones and lower
the rate further, so the goal does not cover them. A
core reset clears a pending request and an APB reset alone keeps it. The boot
order of Revision C0 holds for E1 unchanged.

Next base with gated SRAM clocks
================================

``oder_btq_compact_lp`` is the derivative's next full-layer base. It follows
E1 in the core and stands in the same hole. Its function is E1's, with E1's
change made in the RTL, so software sees E1's registers and reads
``REVISION`` 2, and all that Revision E1 says about ``AGE_CMD`` and the boot
order holds for it. It keeps the derivative's die, ports, pin order, macro
places and supply straps, and ``make handoff`` checks that its pin order and
abstract equal the derivative's.

The level stops the clock of each SRAM macro in the cycles where the macro
neither reads nor writes (Oder-BTQ specification, section Gated SRAM clocks
in the derivative's next base). Each of the 24 macro clock pins is driven
through a clock gate and a buffer of its own. The block draws
79.01 mW on the workload at TT, against 102.85 mW for the derivative, and the
static IR drop falls to 1.24% on VDD and 1.09% on VSS (run 030). A power
budget for the core can use the lower figure only with this level.

In shift mode ``scan_en`` opens every gate, so each macro sees the shift
clock as on the derivative. Nothing else changes at the ports, and the
gates need nothing from the core.

Its clock tree is its own, built with the gates in place, and its latency
differs from the derivative's (223.5 to 259.3 ps at SS, with 35.9 ps of
skew). The clock check measured the ``clk`` tree over all 10,709 sinks, the
24 macro clock pins among them, on the extracted layout (run 030). The macro
clock pins are both the earliest and the latest sinks at every corner:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Minimum (ps)
     - Maximum (ps)
     - Skew (ps)
     - Macro clock pins (ps)
   * - SS
     - 233.8
     - 277.2
     - 43.4
     - 233.8 to 277.2
   * - TT
     - 178.3
     - 212.5
     - 34.2
     - 178.3 to 212.5
   * - FF
     - 148.5
     - 178.3
     - 29.7
     - 148.5 to 178.3

A top that balances its tree to the block's clock latency must use this
level's own timing models.

Wide derivative
===============

``oder_btq_wide`` is for the next core, where the block sits below the fetch unit. Its function,
registers, ``REVISION`` 2 and netlist are the next base's (Oder-BTQ specification, section Wide
derivative), so all that the section on the next base says about function, power and gating holds
for it. Only the outline, the pin edges, the clock latency and the supply straps differ. Its views
are in ``build/handoff/oder_btq_wide``, and ``make handoff`` checks its pin order and abstract
against the edges and layers below.

The die is 241.164 by 120.42 um. Pins stand in bit order within each group, and
``oder_btq_pins.csv`` gives the order along each edge.

.. list-table::
   :header-rows: 1
   :widths: 12 44 18 26

   * - Edge
     - Pins
     - Layers
     - Where
   * - South
     - ``pred_`` of tables 1 to 4 and 5 to 7, ``pred_base_``, ``md_``, ``rdr_``,
       ``pred_valid``, ``pred_rsp_valid`` (940)
     - M5, M7
     - ``pred_`` below the lane channel of their table's column, ``md_`` and ``rdr_`` from the
       west corner to 60.1 um, the two valid pins at the middle
   * - North
     - ``ret_`` and ``clk`` (36)
     - M5, M7 (``clk`` M7)
     - centred at x = 119.4 um
   * - West
     - APB, ``rst_n``, ``apb_rst_n`` (84) and scan and test (34)
     - M4, M6 (M6 beside the macros)
     - APB at the north end, scan and test around y = 40 um
   * - East
     - none
     -
     -

The clock enters on the north edge. Its latency differs from the next base's, and the clock check
measured it over all 10,709 sinks on the extracted layout (run 030). The macro clock pins are both
the earliest and the latest sinks at every corner:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Minimum (ps)
     - Maximum (ps)
     - Skew (ps)
     - Macro clock pins (ps)
   * - SS
     - 190.4
     - 251.2
     - 60.9
     - 190.4 to 251.2
   * - TT
     - 144.0
     - 191.6
     - 47.6
     - 144.0 to 191.6
   * - FF
     - 119.2
     - 160.2
     - 41.0
     - 119.2 to 160.2

The supply pins are the M9 straps, which run north-south over the whole height: 22 VDD straps from
5.68 um and 22 VSS straps from 3.08 um, every 10.8 um. The core must feed each strap at least every
50 um along its length, and the sign-off IR figures (1.08% on VDD and 1.11% on VSS, run 030) assume
feeds at 11, 61 and 111 um. The block draws 79.26 mW on the workload at TT (run 030).

Limits of the views
===================

The SRAMs are the kit's abstract macros. Their timing views are typical-only
and serve every corner with a 10% derate, so the SRAM arcs inside each timing
model are typical timing, not that of the model's corner. Their power is a
stated figure, and the GDS holds no layout inside them. Timing, power and IR
figures that rest on the SRAMs are therefore estimates. This includes the
timing models, the 102.71 and 102.78 mW of A0 and B0 and the IR drops above
(run 030). B0 meets hold at FF with 5.3 ps to spare (run 030), which is little
margin for a flat timing run of the core.
