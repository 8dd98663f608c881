======================
Oder-BTQ design review
======================

Each row is a case that failed when worked step by step through an earlier
version of the specification, or that the project's own model checking and
runs turned up, with the fix that the design now carries and the test, model
or run record that covers it. R1 to R12 come from the review of the plan, and
R13 and R14 from a second review of the specification. F1 to F5 are the
project's own findings, and F6 and F7 were found after release 1.5 in directed
runs of the retire port and of core resets across an APB access. S1 and S2
come from the review of the plan for the 1.0 GHz grade, C1 and C2 from the
review of the plan for the functional ECO C0, D1 and D2 from the review of the
plan for the compact derivative, and E1-A to E1-E from the review of the plan
for the derivative's spare cells and the metal-only ECO E1, P1 to P3 from the
review of the plan for the derivative's next base with gated SRAM clocks, and
W1 to W4 from the review of the plan for the wide derivative. Testbench runs
are named by their plusargs, and runs by their number in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An update misses the buffer and its bank read is held off by
       predictions. The next update to the same row arrives a cycle later and
       either merges into a slot that has no data yet or reads the row a second
       time. One of the two blocks' counter moves is then lost when the other
       copy is written back.
     - high
     - Buffer slots are reading, dirty or clean. A request that finds its row
       reading waits at the lane input, and no row is read twice into the
       buffer.
     - Lane Murphi model, which fails in three cycles with the rule removed
       (``lane_read_held_off``). ``test=ordering``, with updates to one row
       under predictions in its bank and tables compared with the reference
       model.
   * - R2
     - Entry 40 has only slot 2 in its mask. Slot 2 retires not taken and the
       block is released as complete. Slot 6, a branch the predictor did not
       know, then retires mispredicted against a released entry, and its update
       and allocation are lost.
     - high
     - A block completes only on its closing record (``ret_end``). Branches
       outside the mask are trained.
     - ``test=ordering``, with a mispredicted branch outside the mask after a
       not-taken masked one. Entry Murphi model.
   * - R3
     - The head block retires only not-taken branches and the next 127 blocks
       are straight-line code. The queue fills, ``md_ready`` falls, no younger
       branch retires, and the block stops for good.
     - high
     - The ROB sends exactly one closing record per block that was not
       squashed, with ``ret_branch`` low for a block without a branch, so the
       head always closes.
     - ``test=queue``, with 200 branch-free blocks and the ROB silent until the
       queue is full. Entry Murphi model for deadlock.
   * - R4
     - The read-ahead holds entries 30 to 33, all branch-free, and the ROB
       presents a record for entry 36. The older entries wait for a record that
       ``ret_ready`` refuses to take.
     - high
     - A closing record closes older open entries in order. A record for an
       entry not yet read ahead holds ``ret_ready`` low only until the
       read-ahead reaches it.
     - ``test=queue``, with short blocks, empty masks and two records per
       cycle across block boundaries. ``test=ordering``.
       ``test=random +seed=1`` and ``+seed=2``.
   * - R5
     - With 7-bit IDs, a redirect that names a released entry whose slot has
       been reused squashes nothing, keeps 127 wrong-path entries and returns
       the new block's PC.
     - high
     - IDs are 8 bits with a phase bit. A redirect to a released entry
       squashes every open entry and returns ``rdr_rsp_live`` low. One to an
       unwritten entry is ignored and counted.
     - ``test=redirect`` and ``test=redirect +test_mode=1``, with redirects to
       the head, to released and unwritten entries, back to back and across
       the ID wrap.
   * - R6
     - The redirect read-back had two cycles, but registering ``rdr_id``, the
       register-file read and the registered output take three.
     - medium
     - The read-back returns in three cycles, like a prediction.
     - The testbench checks the three-cycle latency of every response in
       every run. ``test=redirect``.
   * - R7
     - The APB handshake is left with request and acknowledge both set after an
       odd number of accesses. A core reset alone clears only the core side,
       which then sees a request and replays the last write during clearing.
       An APB reset alone creates a request that was never issued.
     - high
     - A four-phase handshake whose core side is reset by both domains'
       resets. An access in flight at either reset is abandoned on both sides
       and never replayed.
     - ``test=core_reset`` and ``test=apb_reset``, each reset alone in
       mid-traffic with an access in flight and an access in the first cycle
       after the reset ends.
   * - R8
     - Clearing yielded each bank to predictions, so with fetch predicting
       into one bank it did not end after 256 cycles but at a time that
       depended on traffic.
     - medium
     - Clearing owns both banks for exactly 256 cycles, and predictions
       during it get no response.
     - ``test=core_reset``, predicting in every cycle from reset through
       clearing and checking the first response, the first write and the
       first APB access after it.
   * - R9
     - A sweep stops training for 550 to 1,000 cycles. With no floor on the
       aging period, a short period pulls the rate P / (P/r + S) below 2/3 (at
       r = 0.8 and S = 550, P must be at least about 2,200).
     - medium
     - ``AGING_PERIOD`` resets to 65,536 with a floor of 4,096. The workload
       programs the floor so that sweeps fall in its measured window. Sweeps
       alternate banks so that S stays near 512 cycles.
     - ``test=workload`` against the training-rate goal. Run 004 measured
       sweeps of about 515 cycles and a rate of 0.7241. ``test=registers``
       for the floor and a sweep between updates of one row.
   * - R10
     - A 15 um lane channel puts a tagged tile at 516 of 630 um2 (82%) and the
       base tile at 444 of 324 um2 (137%) once the SRAM inputs' hold buffers
       are counted, while the north region sits at 28%.
     - high
     - Channels are 22 um wide, for a density near 55%. They widen only if the
       strip east of the field would be too narrow for tapped rows.
     - Run 003, with the density of each channel after detailed placement,
       48.8% to 54.4% for the tagged lanes, 52.5% for the base lane and
       53.4% for the queue.
   * - R11
     - The clock trunk ended at the centre of the table field, over macros, and
       the north logic hung below it, so the north-east port registers saw 390
       to 420 ps of insertion against 350 ps.
     - high
     - The tree starts at a root buffer at the ``clk`` pin, and the SRAM
       clock pins hang on the register tree, each through a buffer of its
       own. A hand-built trunk (M6 along the top of the field, M7 down each
       channel, buffers placed in the channels) was planned and not built.
       The tree builder's own tree from the pin, in SLVT buffers with double
       width and spacing above the leaves, met the limits instead.
     - Run 006, over every sink with the SRAM clock pins on the extracted
       layout. Insertion, skew and transition of 301.7, 66.5 and 66.6 ps at
       SS (48 ps of insertion margin), 234.4, 52.1 and 57.9 ps at TT, and
       198.9, 44.0 and 55.4 ps at FF.
   * - R12
     - The table field draws about 26 mW of macro power in about 111 by 148 um.
       On a grid fed every 50 um the 3% limit is reached near 1.8 W/mm2, and
       with the lanes the field is near 2.2 W/mm2, about 3.7%.
     - medium
     - M8 is denser over every macro, M5 and M6 straps stand every 5.4 um,
       M7 straps carry the current up to M8, and the M9 straps are fed every
       50 um. Static IR on the first floorplan set the density.
     - Run 005, the estimate on the first floorplan, with 1.52% over the
       table field and 4.69% at the queue macros at an estimated 53 mW. Run
       006, the sign-off IR check on the routed layout, with 1.96% on VDD and
       1.56% on VSS at 102.3 mW.
   * - R13
     - Predictions made during clearing never get a response, so a front end
       that predicts right after reset waits for rows that never come.
     - high
     - Fixed at commit a9c5065. ``md_ready`` stays low until clearing ends,
       fetch predicts nothing before it first rises, and the lanes take
       predictions from exactly that cycle. Before the fix a prediction one
       cycle before ``md_ready`` rose got a row.
     - ``test=core_reset``, which found the off-by-one, and the testbench's
       clearing checks in every run.
   * - R14
     - Fetch and training had no agreed base-table index, so training could
       move counters that fetch never reads.
     - high
     - Held as specified. The specification already gives bank = PC bit 6,
       row = PC bits 13 to 7 and half = PC bit 5 for both fetch and training.
     - Unit test of the reference model (PC 0x40 maps to bank 1, row 0).
       ``test=workload``, with tables compared.
   * - F1
     - The entry model took a record for ID 0 before the read-ahead reached
       it. A released redirect squashed the block, fetch wrote a new block
       with ID 0, and the held record paired with the new block.
     - high
     - A redirect drops every waiting record whose entry it squashes.
     - Entry Murphi model (``entry_record_held_across_redirect``).
       ``test=ordering``, with records waiting for an entry that a redirect
       squashes.
   * - F2
     - With two closing records left out by the ROB, a branch record for the
       third entry waited for the read-ahead while the buffer held the two
       open blocks, and the queue hung.
     - medium
     - While the record at the front waits for an entry beyond a full buffer
       of open entries, the oldest buffered entry is closed as skipped, one
       each time the read-ahead refills the buffer.
     - Entry Murphi model with omitted closing records
       (``entry_record_beyond_read_ahead``). ``test=ordering``, with a record
       for an entry 80 beyond the head.
   * - F3
     - Three back-to-back requests to one row. A dirty row's bank write and the
       next merge into that slot fell in one cycle, the write carried the old
       row, and the slot was marked clean, so the merged update was lost.
     - high
     - A written row becomes clean only when no merge changed it in the same
       cycle.
     - Lane Murphi model (``lane_write_and_merge_same_cycle``).
       ``test=ordering``, with back-to-back updates to one row, and the table
       comparison in every run.
   * - F4
     - The testbench's front end formed table 1's bank bit from PC bit 13,
       history and a constant, and it stayed at 0. Predictions and training
       met in one bank, and the training rate was 0.6618 (run 004) against 0.66667.
     - high
     - The fetch unit must spread each tagged bank bit, for example with PC
       bit 6, which Oder-BTQ ports and registers states as an integration
       requirement. Larger buffers gained little and were not taken.
     - Run 004 (0.7243 with six tables, 0.7241 with seven).
       ``test=workload``.
   * - F5
     - Each table adds about 4,500 cells, not 3,300, so six tables synthesize
       to 42,326 cells (run 001), 12% under the planned 48,000.
     - medium
     - ``NUM_TABLES`` is 7 from commit bdb1fd0 (46,833 cells, 2.4% under), and
       the block carries 20 macros instead of 18.
     - Run 001. The sign-off size check.
   * - S1
     - The plan scaled the port delays with the period (530 to 451, 470 to
       400, 650 to 553 ps). The grade is signed off at the same slow corner and
       the core's wires to the pins do not shorten, so the ROB's path to
       ``ret_valid`` would have had to arrive in 553 ps where the requirements
       give it 650, a miss that only the core's flat timing would show.
     - medium
     - The grade keeps A0's port delays in picoseconds
       (``constraints/func_1g.sdc``), and the block takes the whole cut: 495 ps
       for a fetch output, 435 ps for a fetch input, 315 ps for a retire input
       or ``ret_ready``.
     - Run 011, which reports at placement and after routing the
       ``ret_valid`` path into the retire clock-gate enable, the
       ``md_valid`` and ``rdr_valid`` paths into the ``md_ready`` flop and
       the fetch outputs against those shares. The sign-off run of the grade
       with the locked 530, 470 and 650 ps budgets (run 012).
   * - S2
     - The plan named useful skew among its levers, but the worst path is the
       lane's compare-and-merge loop, which launches and captures on the same
       slot flops, so skew does nothing for it, and those flops hold the
       tightest hold ends. A second path of the same size, the retire pairing
       compare, was not named.
     - low
     - Threshold voltage is the lever, from synthesis on, then a repair
       after global routing that swaps thresholds and sizes cells without
       moving any. Useful skew was not used. The lane channels stayed at their
       width; hold repair stayed at 5.1% of the cell area against the 10% cap.
     - Run 011: the first placement at 1000 ps with A0's settings and each
       lever after it, with the worst paths by class (lane loop, retire
       pairing, request fanout, read-data merge, ports), channel density, hold
       before repair and the threshold mix.
   * - C1
     - The plan put ``ALLOC_OFF`` in ``CTRL`` bits 14 to 8 and ``REVISION``
       in ``ID``. Every released run checks ``ID`` against 0x0BD7_0007, so
       C0's 0x0BD7_0017 would fail all ten. ``test=registers`` writes
       0xFFFF_FFF8 to ``CTRL`` and expects to read 0, which on C0 would bar
       every table, and software written for B0 that sets unlisted ``CTRL``
       bits would do the same. The released testbench could not pass on C0.
     - high
     - ``CTRL`` and ``ID`` are unchanged. A new register ``TABLE_CTRL`` at
       0x040 holds ``ALLOC_OFF`` in bits 6 to 0 and a read-only ``REVISION``
       of 1 in bits 31 to 28. The released testbench never addresses 0x040,
       so its ten runs stay as they are, and the new run and the scoreboard's
       model of the register are a patch applied to a copy.
     - The ten released runs on the patched RTL and on the C0 netlist.
       ``test=table_ctrl``, with the read-back of both fields and of the
       unmapped offsets 0x03C and 0x044. Runs 013 and 014 (the C0 sign-off
       runs: the bench on the patched RTL and every run on the C0 netlist).
   * - C2
     - Software bars T1. A core reset clears the bar with the tables, and the
       core trains before boot software can write the bar again, because APB
       accesses fail until clearing has ended. Mispredicts allocate into T1
       three times in four, and once the bar is set nothing replaces those
       entries, so the plan's promise to take a table out of service did not
       hold.
     - medium
     - ``ALLOC_OFF`` is stated as an allocation policy, not as taking a table
       out of service. A core reset clears it like every register, and an APB
       reset alone keeps it. Software writes it before the core's first retire
       record after a core reset when a barred table must stay empty, as
       Oder-BTQ integration notes require. Accepting writes during clearing
       was not taken, because it would change the released clearing and
       crossing behaviour (R7, R8).
     - ``test=table_ctrl``, with a core reset alone while the bar is set (the
       bar reads 0 and the table receives allocations until the bar is
       written), the bar written before the first retire record (the table
       stays empty) and an APB reset alone (the bar is kept). Runs 013 and
       014.
   * - D1
     - The plan set 70% utilization. With A0's channel densities the lanes
       hold about 3,600 um2 of placed cells, so about 4,800 um2 lie outside
       them. At 70% those get about 7,100 um2 (67%, 70% after B0-style hold
       repair), and the units that must stay near the north-east pins (about
       2,900 um2) get about 3,650 um2 above the east column, about 80%. Moving
       tiles keeps the free area, the queue tile fits only above the shorter
       column, swapping tiles broke the rule that the west-edge pin order stays
       A0's, and narrowing channels frees only strips too short for rows.
     - high
     - The target is 68% (die at most 29,100 um2, about 78% of A0's). Logic
       that need not sit in the north-east may use the channel tops and the
       gap over the west column. The west-edge pin order follows the tile
       arrangement, and a moved tile's new order goes into the integration
       notes.
     - Run 017: each region's free area and density after global and
       detailed placement (54.0% in the lanes, 53.3% outside them, 52.5% in
       the north-east), the congestion map and the worst paths by class before
       any detailed route; the sign-off goal on ``die_area_um2`` in the
       derivative's sign-off runs (run 018).
   * - D2
     - The plan built the derivative from the released RTL without C0's
       patch. Software written for C0 that writes ``TABLE_CTRL`` (0x040) on the
       derivative gets ``apb_pslverr``, no table is barred, and ``REVISION``
       reads as a block before C0, a silent step back for the core that takes
       the derivative.
     - medium
     - The derivative carries C0's function. It is built from the released RTL
       with C0's patch applied to a copy, synthesized as C0 is, and its bench
       is C0's eleven runs.
     - All eleven runs, ``test=table_ctrl`` among them, on the derivative's
       synthesized and routed netlists in its sign-off (run 018), and the
       routed netlist proved equal to the patched RTL (``make
       compact-final-checks``). ``make c0-bench`` runs the eleven runs in the
       team's simulator.
   * - E1-A
     - The plan sampled ``AGE_NOW`` when a block is decoded but ORed it into
       the sweep-due term, which ``btq_train`` evaluates when a trained block
       issues. A periodic sweep starts as block N issues, N+1 is decoded in
       that cycle and waits through the sweep, and software writes
       ``AGE_NOW`` meanwhile. The OR starts the next sweep after N+1, the
       stated rule after N+2. When N+2 allocates into an entry whose useful
       field is 1, one order drops the allocation and the other ages the
       field to 0 first and allocates, so the scoreboard's exact compare
       fails. Built literally, the decode rule also gave two sweeps for one
       write.
     - medium
     - ``AGE_NOW`` is sampled with ``AGE_EN`` and the aging count when a
       trained block issues to the lanes. Oder-BTQ ports and registers gives
       that point with a cycle example.
     - ``test=age_cmd`` on E1's patched RTL and on the routed E1 netlist,
       with a request written during a periodic sweep while N+1 waits
       decoded and N+2 allocating into an entry that only the requested
       sweep after N+1 frees, compared with the reference model. Its other
       cases are a sweep after the next block with ``AGE_EN`` set and clear,
       the count restarting, a request with ``TRAIN_EN`` clear, a block due
       for both, the read-back and the offsets around 0x044, and each reset
       alone. ``make e1-bench-bad``, in which the run fails on the variant
       that samples at decode (``tests/cases/e1_variant_age_at_decode.patch``).
   * - E1-B
     - The plan had two rules for a write of 1 in the cycle that a sweep
       starts with ``AGE_NOW`` already set. "A write while set changes
       nothing" gives one sweep, and "a write in that cycle leaves it set"
       gives two. ``SWEEPS`` and every useful field then differ by one
       decrement.
     - low
     - A write of 1 sets the bit in every case and wins over the clear in the
       cycle that the sweep starts, so a further sweep follows.
     - ``test=age_cmd`` on E1's patched RTL and on the routed E1 netlist. It
       finds the delay at which the write reaches the core domain in the
       issue cycle, confirms it by a read of ``STATUS`` at that delay, and
       checks a further sweep for a write in that cycle and none for a write
       before it, against the model's ``SWEEPS`` and tables. ``make
       e1-bench-bad``, in which the run fails on the variant where the clear
       wins (``tests/cases/e1_variant_clear_wins.patch``).
   * - E1-C
     - The plan found E1's changed logic as C0's had been found. C0's patch
       copied 311 cells for about 30 changed gates, because synthesis spread
       the changed terms over many nets. Had the sweep-due term been folded
       into the next-state logic of the 17-bit aging count and
       ``sweep_active``, E1 would have needed a copied compare and
       incrementer (about 34 XOR-type terms) against about 28 XOR2 spares in
       the north region, and a metal-only change cannot add cells.
     - medium
     - E1 is made at single insertion points: the sweep-due term, the mapped
       and writable decode, and read-data bits 0, 28 and 29. The derivative
       synthesizes its own netlist from a copy of C0's patched sources that
       keeps these nets and the few that E1 reads, and that netlist is proved
       against C0's patched RTL. Layout keeps the insertion nets whole.
     - The dry run of E1 on the derivative's placed database before its base
       was final (``make e1-dry-run``), recorded in run 020: each insertion
       net one net, the gates by spare type, the spares within reach, and the
       edited netlist proved against E1's RTL. E1's report of the spares used
       and left by type and cluster.
   * - E1-D
     - The plan joined the used spare flop to the nearest leaf of the
       ``clk`` tree. ``btq_train`` has 11 clock gates behind about 1,050
       flops against about 100 ungated ones, so the nearest leaf is likely
       gated. On the leaf gated by ``pop``, a one-cycle write while the core
       is idle is never captured, and the synchronous clear never acts during
       reset. The four-state check judges control outputs with idle inputs
       and would not see it.
     - medium
     - The flop's clock joins the ungated ``clk`` tree at the nearest leaf
       driver, a buffer whose output clocks flops with no clock gate between
       it and the ``clk`` pin, never a gated leaf. It is listed as an added
       sink.
     - ``test=age_cmd`` on the routed E1 netlist, with a request written
       while the core is idle and a core reset alone with a request pending.
       The clock check over every sink at every corner, with the added sink
       named in E1's binding report and in the frozen table of its sign-off
       (run 022).
   * - E1-E
     - The scan shift check fails unless the chains hold every scan flop of
       the netlist. The derivative's 125 spare scan flops sit in no chain, so
       it would fail on the derivative, and on E1 with one spare fewer.
     - low
     - The checks that count flops (scan shift and four-state reset) count
       the spare flops apart by instance name, and fail unless each unused one
       has its clock, data, scan-in and scan-enable on tie nets. The flop that
       E1 uses is named to them and counts with the chains.
     - The scan shift check and the reset check on the derivative and on E1
       (``scripts/check_spares.py``). ``make spare-checks-bad``, in which
       they fail on a copy of the netlist with one spare flop's clock on a
       signal net.
   * - P1
     - The plan let the tree builder balance the macro pins behind their gates
       as before. The released clock-tree stage takes every macro clock pin off
       its net before the trees are built and hangs it on a buffer of its own,
       found from the pin's net. Behind a gate that net is the gate's output,
       so the stage stops with no tree behind the pin. Left on the gate, the x1
       gate, which repair does not size, drives the 25 fF pin with about
       190 ps of delay and 360 ps of transition at SS, for an insertion near
       430 ps and a skew of about 205 ps. Searching from the gate's input
       instead hangs the pin on the ungated tree, which bypasses the gate, and
       the proof fails.
     - high
     - Tree net, gate, buffer, macro pin: one buffer a macro clock pin as
       before, with its gate in front, both fixed beside the pin before global
       placement. The gated net drives only the buffer. The gates and pins are
       off the clock while the trees are built, and each gate is then fed from
       the tree net whose arrival plus about 70 ps for gate and buffer comes
       closest to the registers' median arrival less 10 ps.
     - The clock check over every sink at SS, TT and FF, with the 24 macro
       clock pins listed behind their gates and buffers (``make
       lp-gated-clock-pins``), the proof of the routed netlist against the
       level's RTL, and the sign-off power figure with the gated pins'
       activity (run 025, and the level's sign-off in the release run).
   * - P2
     - The plan bound the gating assertion into the testbench. The sign-off
       design check rejects a bench that reaches inside the design, E1's bench
       already has the twelve runs that it allows, and the routed netlist is
       flat, so no wrapper is left to bind to. Every landing would fail the
       design check in CI.
     - medium
     - The assertions sit in each SRAM wrapper in the RTL patch. The routed
       netlist carries the property through its proof against that RTL.
     - The twelve runs on the level's RTL in the team's simulator (``make
       lp-bench``) and in the sign-off bench, and ``make lp-bench-bad``, in
       which every run fails on a gating assertion with the gate enable of
       the tagged banks a cycle late and with that of the base banks tied
       high (patches in tests/cases).
   * - P3
     - The level runs the derivative's stages, whose settings name E1's seven
       kept insertion nets and stop when one is missing. The level's netlist
       is synthesized without keep attributes, so none of them exists and the
       floorplan step stops.
     - low
     - The kept-net list is a setting of the level, empty for this one. A
       later metal-only change on this base gets its own dry run.
     - The level's flow through global placement and stitching in CI (``make
       lp-ci-flow``), and its flow to GDS in run 025.
   * - W1
     - The plan had the wide level reach no stage through an execution trace
       or a renamed command, while the next base's runner applies its
       settings by a trace and the derivative's swaps B0's constraints by
       renaming. Its list of steps named only the outline. Without the next
       base's gate placement, gate hook-up and port-buffer steps, A0's
       clock-tree stage hangs the 24 macro pins on ungated buffers, so the
       proof against the next base's RTL fails and power returns to about
       102.5 mW, and ``rst_n`` loses its port buffer.
     - high
     - The level runs the next base's runner unchanged, with every step that
       it adds, and replaces only the floorplan stage with a step that its
       settings name (``wide_steps``). It adds no trace or renamed command.
       The released levels are held to byte-identical final DEFs.
     - The level's clock report with the 24 pins behind gate and buffer, its
       proof against the next base's RTL, its power figure and sign-off's
       port-buffer item (run 027). The release run rebuilt the seven released
       levels beside it from a clean checkout, and their final DEFs equal
       release 1.5's file for file (run 028).
   * - W2
     - The plan counted the north strip at about 5,400 um2 of rows. After the
       base tile and the macro halos it has about 4,400 um2, so the units fill
       about 66% before repair, and about 72% with the portrait outline's
       2.16 um south and north margins.
     - medium
     - ``btq_apb`` stands above the queue column beside its west pins, and the
       core margins are 1.08 um on every side. The fallback narrows the queue
       channel in 0.432 um steps with the north row moved west.
     - Region densities at placement and after repair, and the first global
       route's overflow located by region and layer, recorded before detailed
       routing (run 027, ``make wide-regions``, ``make
       wide-groute-overflow``).
   * - W3
     - Sizing the queue channel from the remaining width puts the east queue
       words on the M3 phase that left 265 detailed-routing faults at their
       pins in the derivative's floorplan study, and a 2.16 um west margin
       puts every macro on a phase never tried.
     - medium
     - Channel widths differ from the derivative's by whole steps of
       0.432 um, the west core margin stays 1.08 um, and the floorplan check
       holds every macro's x position to the phase that the derivative used
       for its master and orientation.
     - The level's floorplan check in CI, and ``make wide-floorplan-bad``, in
       which it fails on a queue word moved 0.048 um off the phase. Detailed
       routing with no faults (run 027).
   * - W4
     - CI took 1,636 to 1,717 s against its 30-minute bound, and the plan
       budgeted none of the level's CI steps.
     - medium
     - CI takes the next base's synthesis and bench steps for the level,
       since the netlist is the same, and adds only the level's own layout
       steps, in a lane of its own.
     - ``.ci/run`` on a clean clone, its time recorded in the README.
   * - F6
     - With two closing records a cycle from a backlog and no bank contended,
       ``ret_ready`` rose only once every waiting record had been applied,
       and the records taken in that cycle were judged a cycle later. Each
       round of six records took seven cycles, so 0.857 blocks trained a
       cycle where the requirements ask for one.
     - high
     - ``ret_ready`` stays high while the records still waiting and those
       just taken number two or fewer, and new records join behind the
       waiting ones in a queue of four.
     - ``test=queue``, which measures trained blocks a cycle with two and
       with one closing record a cycle over 6,000 cycles and fails at 0.857
       on the earlier RTL. The entry Murphi model with the rule as built.
   * - F7
     - A core reset alone after the core side had acknowledged an APB access
       let the request, still held by the APB side, start the access a
       second time once the reset ended. The response registers reloaded
       while the APB side could still take them on the acknowledge that it
       had synchronized before the reset, in about 40% of the spacings and
       reset lengths tried.
     - high
     - The core side starts an access only while the core domain is out of
       reset and done clearing. The APB side has ended the access by then.
     - ``test=core_reset``, which resets the core at 1 to 25 cycles after
       the acknowledge for 3 to 20 cycles, for a read and a write, with the
       two access assertions in ``btq_apb``, which fail on the earlier RTL.
