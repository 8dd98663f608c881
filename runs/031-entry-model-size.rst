031: entry model size
=====================

With the record queue of four (run 029) the entry Murphi model found no error in 206,529,312 states
in 3,709 s, and the configuration with omitted closing records was not run. ``make model`` had been
given limits of 4 h and 12 h for them, against the 300 s that every model must finish within. This
run cuts the entry model down to a size that finishes, and checks that the smaller model still fails
on each rule that its counterexamples decided. The model as committed is that of commit ec9482f.

Size
----

The record queue, the transfer rule of ``ret_ready``, the read-ahead of two and the record kinds stay
as they were. Each trial below is the entry model as written, run on three threads beside a sign-off
run.

.. list-table::
   :header-rows: 1
   :widths: 46 18 14 22

   * - Size
     - States
     - Time
     - Result
   * - 4 entries, 8 IDs, 2 upper-PC entries, 3 values (run 029)
     - 206,529,312
     - 3,709 s
     - no error, 4 threads
   * - 4 entries, 8 IDs, 1 upper-PC entry, 2 values
     - 5,853,952
     - 124 s
     - no error
   * - 3 entries, 6 IDs, 2 upper-PC entries, 3 values
     - over 25 million
     - over 430 s
     - stopped
   * - 3 entries, 6 IDs, 1 upper-PC entry, 2 values
     - 2,380,512
     - 39 s
     - no error

The upper-PC table carries most of the states, and one entry with two values still lets two writes
share it and a write stall on it. With omitted closing records allowed the model has about five
times the states (below), so four entries would not fit in 300 s either, and the model now has
three entries, the fewest at which a record can name an entry beyond a full read-ahead buffer of
two, and six IDs, two for each entry.

Omitted closing records
-----------------------

The configuration with omitted closing records allowed at most one omitted block live. A copy with an
error statement in the skip clause, the one that closes the oldest buffered entry while the record at
the front names an entry beyond a full buffer, found no error in 8,560,560 states at the new size, so
that clause was never reached and the configuration did not check the rule of counterexample 2.
Reaching it needs two omitted blocks, as in the counterexample itself: the closing record of the
younger one otherwise comes first and skips the older one by the ordinary rule. The model now allows
two omitted blocks live (``OMITTED_LIVE``), and the same copy reaches the clause after 10 steps
(29,474 states, one thread).

Failures on wrong rules
-----------------------

Each copy below changes one rule of the committed model and was run on one thread.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Wrong rule
     - States
     - Failure
   * - transfer while two or fewer records wait, the input register left out
     - 810
     - record lost at a full record queue, after three writes and transfers of one, two and two
       records
   * - a redirect keeps the waiting records of the entries it squashes
     - 2,958
     - record paired after its block was squashed or released (counterexample 1)
   * - a redirect leaves each upper-PC entry's youngest user as it was
     - 19
     - live entries keep their upper PC, after two writes sharing the entry and a redirect to the first
   * - no skip beyond a full read-ahead buffer, omitted closing records allowed
     - 103,474
     - deadlock, after two omitted closing records and the third entry's branch and closing records
       (counterexample 2)

Result
------

``make model`` with the 300 s limit for every model, on an otherwise idle machine, took 4 min 36 s:

.. code-block:: text

   btq_entry: 2380512 states, 15412110 rules fired in 26s.
   btq_entry_omit: 11645256 states, 82185006 rules fired in 143s.
   btq_lane: 2094950 states, 7142758 rules fired in 101s.

An earlier ``make model`` with a sign-off run sharing the machine took 28 s, 157 s and 110 s.
The make rule failed, as it must, on the first wrong rule above given as the entry model
(``btq_entry: failed, trace in ...``) and on the model with omitted closing records given a limit of
5 s (``btq_entry_omit: no result within 5 s``).

Left out at this size: a fourth entry, and the choice between a held upper-PC entry and a free one.
The specification's Model checking section gives the rest of what the models leave out.
