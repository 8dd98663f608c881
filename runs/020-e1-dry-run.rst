020: dry run of E1 on the derivative before its base is final
==============================================================

Before the derivative's base was signed off again, E1 was mapped onto its netlist the way the ECO
maps it, so that a missing net or a missing spare type would show while base layers could still
change. ``make e1-dry-run`` binds the gates of ``eco/e1_gates.txt`` to the spares of the placed
derivative (``build/flow_compact/dplace.def``, with the 125 clusters of run 021), applies the edit
to the placed database in a scratch session and proves the netlist equal to E1's patched RTL. The
flop takes the ``clk`` net itself, since no clock tree is built at that stage. The gate file took
its final form during these runs, and every figure below is from that form, committed in 49df307.

Insertion nets
--------------

The derivative's first layout synthesized C0's sources unchanged, and none of the nets that E1
needs was a net of its netlist: synthesis names only registers, and ``sweep_due``, ``mapped``,
``writable``, the read data and the APB ``start`` were spread into the logic around them. The
derivative therefore synthesizes a copy of C0's sources with these wires marked as kept
(``eco/compact_keep.patch``), and its netlist is proved against C0's patched RTL as before (112 cells
more than C0's own synthesis, 18,018 um2 against 18,016).

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - net
     - loads
     - use in E1
   * - ``u_train.sweep_due``
     - 3
     - insertion: ORed with ``AGE_NOW``
   * - ``u_csr.mapped``, ``u_csr.writable``
     - 1 each
     - insertion: ORed with the decode of 0x044
   * - ``u_csr.read_value[0]``, ``[28]``, ``[29]``
     - 1 each
     - insertion: ``AGE_NOW`` at 0x044, ``REVISION`` 2 at 0x040
   * - ``u_csr.rsp_error``, ``u_apb.start``, ``core_rst_n``
     - 
     - read by the set and reset terms of ``AGE_NOW``

In layout the six insertion nets and ``rsp_error`` are marked do-not-touch. In the first placed
layout with the kept copy, repair had removed the inverter pair around ``rsp_error`` and the net was
gone. The others are read from whichever buffered copy lies nearest to the gate.

Faults that the dry run found
-----------------------------

The first mapping took the trained block that issues as ``issue_block`` and the register
``decoded_trained``. The proof against E1's RTL failed (a difference at a queue macro's read enable
after 1,370 cycles), and a simulation of the twelve runs on the dry-run netlist showed ``AGE_NOW``
set by the write and cleared in the next cycle. The kept ``issue_block`` is high while no block is
decoded: synthesis may give a kept wire any value where none of its loads reads it, and every load
of ``issue_block`` is gated by the decoded valid. The mapping now takes the trained block that
issues from the data pin of ``u_train.ev_trained``, a register that holds exactly that, and reads
bit 0 of AGE_CMD with a choice (``AGE_CMD ? AGE_NOW : old``) rather than an OR, since the old read
data at the unmapped 0x044 is free in the same way.

The proof also needs the spare flop under the name of the RTL register, since the checker pairs
registers by name. The proof's copy of the netlist gives ``spare_c082_flop0`` the name
``u_csr.age_now$_DFFE_PP_`` (``scripts/spare_proof_copy.py``); the layout keeps the spare's name.

Result
------

With the final mapping the dry-run netlist is proved equal to E1's RTL (``EQUIVALENT``, mode
replace, scan held off), and a sign-off ``gatesim`` run on it passed all twelve runs of E1's
description from three random starts and from all ones (``--only gatesim`` on a copy of E1's
configuration pointing at the dry-run netlist, 522 s).

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - spare type
     - used
     - in the die
     - note
   * - NAND2
     - 11
     - 250
     - 2 to 6 within 9 um of each gate's neighbours
   * - NOR2
     - 11
     - 250
     - 2 to 6 within 9 um
   * - INV
     - 12
     - 250
     - 2 to 5 within 9 um
   * - AOI22
     - 1
     - 125
     - 2 within 9 um
   * - scan flop
     - 1
     - 125
     - 1 within 9 um of the flop's neighbours
   * - BUF, OAI22, XOR2
     - 0
     - 250, 125, 125
     - left for timing repair and later changes

The 36 spares came from 10 clusters, all in the north-east region above the east column, each gate
5.45 um (median) and 16.4 um at most from the mean place of its neighbours. The farthest are the
write term ``e1_age_write`` (16.4 um) and the read of bit 29 (13.3 um), whose neighbours sit between
the address registers at the north edge and the response registers of the APB crossing. The flop
joins chain 3 (672 flops, the shortest) with 2.3 um of added wire.

Decisions
---------

The mix stays at the plan's two each of INV, BUF, NAND2 and NOR2 with one each of the others. Every
E1 gate found a spare of its type in reach, and E1 uses 10 of the 27 clusters of the north-east
region, so the north region keeps its count. A richer mix there would have moved the queue channel
and the north-east above their densities of run 021. No insertion net was missing once the kept copy
was synthesized.

Not checked here: timing of the bound gates (the placed database has no clock tree; the routed ECO
of run 022 has it).
