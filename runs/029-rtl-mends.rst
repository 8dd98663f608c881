029: retire pairing rate and APB access across a core reset
===========================================================

Two defects were found after release 1.5 in the RTL that every level shares. With two closing records
a cycle from a backlog and no bank contended, the retire unit trained six blocks in seven cycles. A
core reset alone after the core side had acknowledged an APB access started that access a second time
once the reset ended, and the response registers reloaded while the APB side could still take them.
Both are mended in commit 49201fe, and the runs below were made on it and on its parent's RTL. Design
review rows F6 and F7 give the cases.

Retire pairing
--------------

``ret_ready`` rose only once every waiting record had been applied, and the records that transferred
in the cycle it rose were judged one cycle later, so the application stage had nothing to apply for
one cycle in every round. It is now high in a cycle when the records still waiting at its start and
those that transferred in the cycle before number two or fewer. New records join behind the waiting
ones in the queue of four. An earlier rule that looked only at the waiting records let the queue
overflow and lost records in random traffic, which the scoreboard caught as wrong tables.

``test=queue`` now ends with the report's traffic: fetch offers a block without a branch in every
cycle, the ROB waits for 96 open blocks and then closes the two oldest written blocks in every cycle
with ``ret_ready`` high, and later one a cycle. TRAINED is read over APB at both ends of a 6,000-cycle
window after 1,500 cycles, and the run fails unless one block trains a cycle within four blocks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``test=queue``, Verilator and the simulator
     - RTL before the mend
     - commit 49201fe
   * - two closing records a cycle
     - 5,197 blocks in 6,062 cycles, 0.8573, FAIL
     - 6,063 in 6,063, 1.0000
   * - one closing record a cycle
     - 6,063 in 6,063, 1.0000
     - 6,063 in 6,063, 1.0000
   * - ``test=workload``, trained blocks and cycles in its window
     - 8,189 in 11,310 (0.724)
     - 8,202 in 10,178 (0.806)

With the retire mend alone, 300 random runs at 1176 ps (seeds 1 to 300) and 100 at 1000 ps (seeds 301
to 400) passed in Verilator and eight (seeds 3 to 10) in the simulator. A synthesis of A0 put the new
``ret_valid`` to ``ret_ready`` path at 156 ps of its 491 ps output budget, before layout.

APB access across a core reset
------------------------------

After a core reset alone the request still held by the APB side was synchronized again and started a
second time, which reloaded the response with the clearing error while the APB side could take the
acknowledge that it had synchronized before the reset. The core side now starts an access only while
``core_ready`` is high. It stays low through clearing, at least 256 cycles, and the APB side sees it
fall and ends the access within a few ``apb_clk`` cycles.

Two assertions in ``btq_apb`` state the rule. A start must come while the request is high and within
four cycles of its rise, since the synchronizer delays it by two or three, so a start on a request
held across a core reset fails. No start may come while the APB side waits with the acknowledge
seen. ``test=core_reset`` now ends with a sweep of a core reset of 3, 5, 9, 12 and 20 cycles at 1 to
25 cycles after the acknowledge of a read of TRAINED and of a write of AGING_PERIOD, 250 cases. Each
read must complete with the value from before the reset and no error, or with ``apb_pslverr`` and
data 0, and the registers are compared with the scoreboard.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``test=core_reset``
     - RTL before the mend
     - commit 49201fe
   * - assertion: start on a request not just raised
     - 90 failures
     - none
   * - assertion: response reloaded while the APB side may take it
     - 43 failures
     - none
   * - port check of the completions
     - passes
     - passes

The port check passes on the earlier RTL too, because in a simulation without delays the APB side
takes either the old response or the refused one, both allowed. It was seen to fail on a copy whose
response error was tied to 0 (22 errors). With the mend, ``test=core_reset`` in Verilator
ends 18 of the 125 reads and 17 of the 125 writes with ``apb_pslverr``.

The crossing waiver of ``u_apb.response_rdata`` and ``u_apb.response_error`` now gives the reason
that holds: they load only on a start, which needs a fresh request and, after a core reset, the end of
clearing.

Bench and model
---------------

All ten runs pass in Verilator and the simulator on commit 49201fe, and on the RTL before the mend
``test=queue`` and ``test=core_reset`` fail in both. No run was added, because four levels already
have the twelve runs that sign-off allows. The grade's bench passed 10 of 10, C0's 11 of 11, E1's
12 of 12 and the next base's 12 of 12, in Verilator and in the simulator alike. The reference model's tests pass (36).

The entry Murphi model now has a record queue of four with the transfer rule of ``ret_ready``, and a
record that finds the queue full is an error. Its verifier, generated as ``make model`` does and run
on four threads, found no error in 206,529,312 states in 3,709 s with 13.4 GB of memory. That run was
of a copy made before the full-queue assertion was added, where a full queue would have shown as an
index out of range. A copy with the earlier trial rule, which counts only the waiting records, lost a
record after 5,850 states. The lane model, unchanged, passed again with 2,094,950 states in 107 s.
The entry model with omitted closing records was not run. With the record register of two it had
about 3.5 times the states of the entry model, which would need about 45 GB here.

Not run here: layout and sign-off, which the levels' records of this release give.
