008: both levels signed off from one make signoff
==================================================

``make signoff`` rebuilds A0 from the RTL to GDS, runs the project's own checks and the A0
sign-off, applies the B0 ECO to that database, runs B0's own checks, proves the B0 netlist equal
to A0's and runs the B0 sign-off. We ran it twice, each time from a fresh clone of the commit,
with ``build/`` linked to an empty folder under ``/var/cache``, ``HOME`` empty and no
``--record``, so that the record check compared the figures with ``runs/signoff.csv``. The limits
were those locked at RTL freeze: ``cells`` = 48,000 and the outline goals (die area at most
37,120 um2, height over width 1.98 to 2.02). The first attempt failed on one check at each level,
and the second passed at both. Short excerpts of the second attempt's reports are in
``runs/008-signoff-excerpt.txt``.

Before the first attempt, the M8 straps over the table field were made continuous (below), and
``make model`` ran all three model checks at the same commit.

First attempt (commit 1d64bc6)
------------------------------

Both levels failed only the record check, and every own check passed (57 minutes)::

  FAIL  record       18 of 19 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
  SIGNOFF FAIL oder_btq (not signed off): 28 passed; failed: record; ...
  SIGNOFF FAIL oder_btq_b0 (not signed off): 29 passed; failed: record; ...

The aspect goal of the new limits gives a figure, ``die_aspect``, that no earlier run had
recorded. Both misses were of this one class and were fixed at the cause before the next run, so
no pending row was committed. A run of the placement, frozen and goals checks with ``--record``
on the attempt's layouts wrote the figure (1.9996 at both levels) into ``runs/signoff.csv``, and
renewed B0's cell area and added share on the way (commit e39a8f0).

The log showed a second fault. After the A0 sign-off, make ran synthesis and every A0 stage
again before the ECO, with no input changed, so the ECO and the B0 sign-off ran on a rebuilt
A0 database. Make's debug output gave "update target ... due to: unknown reasons" for the
synthesis netlist whenever the B0 stamp had to be remade. The Makefile marked every file
secondary, and that made the whole A0 chain out of date with it. No file is intermediate since
commit d51f400, and a make after ``make gds`` or ``make b0`` now rebuilds nothing. The layout is
built the same way each time at the fixed thread count, and the second attempt's figures equal
the first's at A0, but the first attempt's B0 rests on the rebuilt A0.

Second attempt (commit d51f400)
-------------------------------

Both levels passed, with every own check and the B0 equivalence, in 57 minutes (3,411 s)::

  oder_btq: SIGNOFF PASS; own checks: passed
  oder_btq_b0: SIGNOFF PASS; own checks: passed

A0 passed 29 checks and B0 30, with antenna (no rules in the kit), rebuilt, levels and faults
not applicable, and frozen too at A0. Synthesis ran once. The own checks on each level were the
floorplan and chain check, the scan shift through all 16 chains, the clock check at SS, TT and
FF, the SLVT share, the hold-buffer area and the four-state reset simulation of the RTL and the
routed netlist. The equivalence checker found the B0 netlist equal to A0's register by register
(20 macros compared at their pins).

The figures that moved against the A0 of run 006 and the B0 of run 007 follow. The continuous M8
straps changed the grid's obstructions, which moved placement and routing slightly.

.. list-table::
   :header-rows: 1

   * - figure
     - A0, run 006
     - A0, run 008
     - B0, run 007
     - B0, run 008
   * - setup WNS, func, SS
     - +32.7 ps
     - +32.6 ps
     - +32.7 ps
     - +32.6 ps
   * - hold WNS, FF
     - +9.6 ps
     - +11.0 ps
     - +4.6 ps
     - +6.1 ps
   * - static IR drop, VDD and VSS
     - 1.96%, 1.56%
     - 1.77%, 1.20%
     - 1.97%
     - 1.77%, 1.20%
   * - worst data transition, SS
     - 143.3 ps
     - 140.7 ps
     - 104.5 ps
     - 105.8 ps
   * - clock insertion, skew and transition, SS
     - 301.7, 66.5, 66.6 ps
     - 302.9, 66.3, 67.8 ps
     - as A0
     - as A0
   * - cells added by the ECO
     -
     -
     - 674 (1.14%)
     - 675 (1.14%)
   * - power
     - 102.3 mW
     - 102.4 mW
     - 102.4 mW
     - 102.4 mW
   * - wire length
     - 402,649 um
     - 402,665 um
     - 404,541 um
     - 404,563 um

Placed cells (59,109 at A0, 59,784 at B0), hold buffers (4,885), the 16 chains of 671 to 672
flops, coverage (100% of lines, 99.72% of branches), mutants (29 of 30 and 18 of 20) and the
training rate (0.72405) did not change. The worst IR point is now on queue word 0, where it was
on word 1. B0's worst hold path runs from ``u_train.gen_out[4].out[22]`` to
``gen_tag[4].tag_q[2]`` at FF.

Power grid over the table field
-------------------------------

Until this run the M8 straps over the table field were pieces over each macro that stopped at
its edge, between core straps every 21.6 um that stopped there too. We compared that grid, as
built for run 006, with continuous core straps every 10.8 um (the grid of commit 1d64bc6), each
on its own placement, by the project's IR estimate on the detailed placement at two feed pitches
(the script of commit 2e889bc) and by global routing:

.. list-table::
   :header-rows: 1

   * - M8 over the field
     - estimate, 50 um feeds
     - estimate, 100 um feeds
     - setup at SS, global route
     - hold at FF, global route
     - overflow, global route
   * - pieces over each macro
     - 0.82%
     - 1.64%
     - +23.4 ps
     - +7.7 ps
     - 3 tracks
   * - continuous straps
     - 0.68%
     - 1.46%
     - +23.4 ps
     - +7.4 ps
     - 2 tracks

M8 carries no signal, so the straps cost nothing in routing, and the 0.3 ps of hold before
repair is within what a placement change moves. The continuous straps were kept. Sign-off, which
feeds the straps every 50 um as the integration requirements state, then read 1.77% on VDD
against 1.96% in run 006. The estimate first stopped on the routed grid's single-cut vias and
on M1 rails cut shorter than the M2 rails above them, and reads both since commit 2e889bc.

Model checks
------------

``make model`` at commit 1d64bc6, in the first attempt's clone, ran all three checks without an
error: the entry model in 54 s (2,583,552 states), the entry model with omitted closing records
in 107 s on four threads (9,010,320 states) and the lane model in 70 s (2,094,950 states).
