016: C0 with the patch independent of the proof's point order
=============================================================

After run 015, C0 was rebuilt with the tool scripts tidied (commit e05034b: the C0 proof job takes
the B0 job writer and the RTL job's netlist copy; the B0 and C0 own checks share one make macro).
The job files and netlist copies were byte for byte the same as before, and the patch of the edit
was the same for the same list of changed registers. The layout was not: 359 cells added where run
015 had 357. The first proof had listed the nine APB response registers in another order (from
``response_rdata[2]``), the patch copied their logic in that order, the new cells took other names,
and repair, which follows the names, sized and buffered differently.

Commit 33c62ed copies the changed sinks in name order, so that the patch no longer depends on the
order of the proof's points; with the list of changed registers reversed, the script wrote the same
patch. Since the new registers are now also made in name order, they entered the scan chains in
another order than in run 015 (chains 2, 10, 3, 1 and 7 again, with 0 to 160 um of added scan
wire), and they joined the same two clock leaves.

.. code-block:: text

   edit routed and extracted: SS setup -318.9 ps, FF hold 6.1 ps, SS hold 28.8 ps, slew misses 259
   after setup repair: SS setup 17.5 ps, FF hold 6.1 ps, SS hold 28.8 ps, slew misses 0
   instances against B0: 59804 placed cells, 358 added (0.60%), 0 moved (0.00%), 0 resized, 242 removed; 714 nets rerouted
   extracted after the ECO: SS setup 20.5 ps, FF hold 6.1 ps, SS hold 28.9 ps, slew misses 0

The edit took two rounds, with 318 cells and 242 removed cells as before, and 40 repair buffers.
``make c0-checks`` and ``make b0-checks`` passed with the shared macro.

The recorded sign-off run (``signoff run signoff/oder_btq_c0.toml -j 4 --record`` at commit
33c62ed, 22 minutes) gave SIGNOFF PASS with 29 checks: setup +32.6 ps at SS, hold +5.9 ps at FF,
IR 1.77% and 1.20%, 102.43 mW, 358 cells added, 242 removed, none moved or resized, 1,002 nets
rerouted by sign-off's count, worst data transition 111.1 ps at a copied cell's input.
``runs/signoff.csv`` holds this run's figures.

``runs/016-c0-changes.txt`` lists this run's changes; this is the C0 that the repository's HEAD
builds.
