015: C0 with the patch independent of the string hash order
===========================================================

The release 1.2 run (run 014) rebuilt C0 with the same cell counts and removed cells as run 013,
but four copied cells read other B0 nets of equal value. ``scripts/eco_patch.py`` evaluated the
netlists in an order that followed Python's string hashing, which changes from run to run, and
reused the first net found of each value. Commit 71de8c6 takes inputs in pin order and, among nets
of equal value, reuses the one that no buffer drives and then the first by name. Two runs of the
script with hash seeds 1 and 2 then wrote the same patch byte for byte.

The edit again took two rounds (16 registers named by the first proof) and the same 318 cells and
242 removed cells, so the committed except list held. The first net by name is not always the
nearest: with the edit routed and extracted, setup stood at **-329.2 ps** at SS against -117.9 ps
in run 013, and repair by sizing and buffering brought it to +10.1 ps, +20.5 ps after extraction,
with 39 buffers as before.

.. code-block:: text

   edit routed and extracted: SS setup -329.2 ps, FF hold 6.1 ps, SS hold 28.7 ps, slew misses 295
   after setup repair: SS setup 10.1 ps, FF hold 6.1 ps, SS hold 28.7 ps, slew misses 0
   instances against B0: 59804 placed cells, 357 added (0.60%), 0 moved (0.00%), 0 resized, 242 removed; 713 nets rerouted
   extracted after the ECO: SS setup 20.5 ps, FF hold 6.1 ps, SS hold 28.8 ps, slew misses 0

The recorded sign-off run (``signoff run signoff/oder_btq_c0.toml -j 4 --record`` at commit
71de8c6, 24 minutes) gave SIGNOFF PASS with 29 checks, as run 013: setup +32.6 ps at SS, hold
+5.9 ps at FF, IR 1.77% and 1.20%, 102.43 mW, 357 cells added, 242 removed, none moved or resized,
999 nets rerouted by sign-off's count. The worst data transition moved to a copied cell's input,
115.4 ps against run 013's 113.4 ps (limit 120 ps). ``runs/signoff.csv`` holds this run's figures.

``runs/015-c0-changes.txt`` lists this run's changes. Against run 013 the same 357 cells are
added under the same names, 43 of them with another size or threshold flavour (the copied cells
take other B0 nets, and repair sizes them), and the clock leaves and scan insertions of the new
flops are the same.

Not done: the choice among B0 nets of equal value does not look at distance, which cost this run
200 ps of setup before repair; repair won it back, but a nearest-net choice would leave repair less
to do.
