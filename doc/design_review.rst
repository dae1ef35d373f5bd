=============
Design review
=============

Before any design work, the plan was reviewed against the requirements by reviewers who had no part in it. They worked
concrete cases through it and reported only faults they could show. The first table lists those findings and how the
plan was fixed. The second lists faults found later, while the specification was written, the protocols were
model-checked, the built sequencer was reviewed and the top-level testbench was run.

Covering runs are the testbench runs named by their plusargs (``+test=stream``, ``latency``, ``errors``, ``workload``,
``hazards``, ``resets``, ``power``, ``registers``, ``backpressure`` and ``random``), the unit testbenches run by
``make units``, the Murphi models run by ``make model``, the floorplan and placement runs with the floorplan check,
and the scan shift simulation. A model switch named in a row restores the earlier rule, and
``make -C model model-counterexamples`` checks that each one still gives its counterexample.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write to X hits and a read of X follows a cycle later. Released once the bank word was written, the read's
       data read reached the scheduler before the write's data command, which waited behind a ``sch_wr`` backlog. The
       read got old data and decoded it against the new check word. After a write miss the read waited forever.
     - serious
     - Rule 2 holds the read until both of the write's commands are accepted and, on a hit, its word is in the bank.
       Rule 3 holds a check read until older writes in its line have had their check commands accepted.
     - Murphi message model. ``hazards``: write then read of one block under ``sch_wr`` backpressure, hit and miss.
   * - R2
     - A read misses line C and its check read leaves. A write to another block of C misses too. The fill carries
       the old lane, and since writes never allocate, later reads of that block hit the stale word.
     - serious
     - A fill whose leader has seen a write to its line is not installed (``write_seen``), and a write lookup that
       matches an install aborts it. This replaces the first fix, a merge of the write's word into the fill.
     - Murphi message model. ``hazards``: writes into a line with a fill outstanding, older and younger than the
       read that started it, then reads of the written blocks.
   * - R3
     - A write hit in way 0 while way 1 is pinned. A fill for the same set returns before the write's word is queued,
       takes way 0, and the word lands in the new line.
     - serious
     - Rule 4 pins a write hit's line until its word is queued, and the victim choice sees hits still in the lookup
       pipeline.
     - Murphi message model. ``hazards``: a fill into a set whose other way is pinned while a write hit is in flight.
   * - R4
     - With LRU in the tag macro, read hits rewrite the row and the single port needs more than one access per cycle.
       Requests settle at 0.67 to 0.8 per cycle against 1.0 beat per cycle each way.
     - serious
     - Valid and LRU bits are flops. The macro is written only for an install, in a cycle without a lookup, or after
       8 cycles of waiting with a one-cycle request stall.
     - ``stream`` with hits over both ways (read and write beats per cycle at least 1.0). ``workload`` for install
       starvation.
   * - R5
     - A read of X hits and a write to X follows. The write waited for the read's data, at least 40 cycles, so
       read-modify-write traffic fell to about 0.1 beat per cycle.
     - serious
     - Rule 1 releases the write's commands once the read's data read is accepted, and holds only its bank-word update
       until the read has been decoded.
     - ``hazards``: read-then-write traffic on the same blocks, with its sustained write rate.
   * - R6
     - Both beats of a read carry a single-bit error. The second detection rewound to a history entry in which the
       first beat was already delivered, so it was never resent, its slot never finished and the hold lasted two
       cycles.
     - serious
     - A detection on a beat inside a window, or on a beat that did not leave raw, starts no hold and no rewind. It only
       updates the counters and the last error.
     - Murphi pipeline model. ``errors``: errors on both beats, on consecutive reads and during a resend (hold at most
       one cycle).
   * - R7
     - A write hit is answered while its bank word still waits in the queue, and ``rst_n`` asserts alone. The queue is
       cleared but the line stays valid with the old word, and the next read of the block fails decode.
     - serious
     - ``rst_n`` clears the valid flops and the bank write queue, through the power-up sequence that runs after every
       release while VDD_SW is on.
     - ``resets``: ``rst_n`` alone in mid-traffic with queued write-through words, then reads of those blocks, and an
       access in the first cycle after the release.
   * - R8
     - Two chains leave the partition through clamps whose enable register is on a chain. In shift it takes the shift
       data, and whenever it holds the clamping value the partition's scan outputs read 0.
     - serious
     - ``test_mode`` opens every clamp, VDD_SW is on during test, and ``scan_shift`` is constrained with the clamps open.
     - Scan shift simulation through all 16 chains on the final netlist. Not run yet, because the chains are not
       stitched.
   * - R9
     - Two rows of mirrored bank pairs took 84 um of height, leaving no channel or halo, and the 36 um below could not
       hold the reorder macros and the rest of the logic.
     - serious
     - The banks stand in one row of four mirrored pairs, in a strip against the north edge with the tag macro at its
       west end. The reorder macros and tables go to the south half, and the die grows (R10).
     - First floorplan and placement run, the floorplan check (macros legal, keep-out clear, halos), congestion at
       global route.
   * - R10
     - The die was sized from all cells and macros at 54%, but at ``iecc`` the partition counts at its whole outline,
       so the top read about 62%.
     - moderate
     - Starting utilization is defined at ``iecc`` with the partition at its outline, and the outline is drawn tight.
       The core estimate becomes about 34,900 um2.
     - The floorplan check's utilization at the first synthesis.

Later findings
==============

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 27 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - A read misses line C and its check read leaves. A write to another block of C follows, and its check write
       reaches DRAM after the check read. A second read of the written block misses and merges with the first, so it
       decodes the new data against the check word from before the write.
     - serious
     - No merge after a write to the line (``write_seen``), and the stale fill is not installed.
     - Murphi message model, ``hazards``
     - fixed
   * - L2
     - A fill's tag and data are installed separately. A lookup between the two hits a line whose words are old, or
       hits a victim whose words are being overwritten.
     - serious
     - The fill unit clears the victim's valid bit at the choice, writes the tag after the words, drops duplicate
       fills and aborts on a matching write.
     - Murphi message model, ``hazards``, ``workload``
     - fixed
   * - L3
     - ``rst_n`` asserts with reads outstanding. After the release a new read takes slot 5, and the data path returns
       an old beat with tag 5, which is taken as the new read's answer.
     - serious
     - The scheduler and data path are reset with ``rst_n``, and beats whose tag names no outstanding command are
       dropped.
     - Murphi message model, ``resets``
     - fixed
   * - L4
     - ``s_axil_aresetn`` asserts alone under traffic. With the configuration in the AXI domain, the check base and
       enables return to 0 while reads and writes are in flight.
     - serious
     - Configuration lives in the ``clk`` domain and only ``rst_n`` clears it.
     - ``resets``, ``registers``
     - fixed
   * - L5
     - An uncorrectable beat falls inside a recall window. It is recalled with the others, and on its resend from the
       reorder buffer the poison mark could be lost.
     - serious
     - The beat is recalled, resent unchanged in per-ID order, and its final status is POISON.
     - Murphi pipeline model, ``errors``
     - fixed
   * - L6
     - A raw beat with a correctable error is offered while ``fe_rsp_ready`` falls, and its detection arrives while
       it is still in the output register. It would be taken raw with CLEAN.
     - serious
     - The beat stays offered unchanged, gets RECALL two cycles after its transfer, and is resent corrected.
     - ``errors``, ``backpressure``
     - fixed
   * - L7
     - Two reads of X miss and a write to X is accepted while both lookups are in progress. The first read becomes the
       leader without ``write_seen`` and the second merges. Their check read completes before the write's check
       write, and the fill installs the old lane for good.
     - serious
     - ``write_seen`` also covers reads still in the lookup pipeline. Requests are dispatched in acceptance order, so a
       leader created before the write's dispatch sees the write.
     - Message model switch ``WRITE_SEEN_IN_LOOKUP``, ``hazards``
     - fixed
   * - L8
     - A write to X hits and a read of X hits. The write's commands are accepted and its word is pushed into the bank
       write queue, where it waits behind return reads. The read's data returns and reads the bank before the word is
       written, so the new data decodes against the old check word.
     - serious
     - Rule 2 waits until the word is written into the bank, which the partition reports on ``update_written``.
     - Message model switch ``RULE2_WAITS_FOR_BANK_WRITE``, sequencer unit bench, ``hazards``
     - fixed
   * - L9
     - A write makes a second leader of line C. The first check line is given to the entries of both leaders, the
       second read decodes and frees its entry, and its own check line then arrives for a free or reused entry.
     - serious
     - A check line goes only to its leader and the entries merged with it, found by the leader index in the tag.
     - Message model switch ``WORDS_BY_LEADER``, ``hazards``
     - fixed
   * - L10
     - A raw beat fails after an earlier read's slot has been freed and given to a new read. Restoring the delivery
       state saved before the failure marks the new read's beats as sent, and it never completes. A beat stalled in
       the output register longer than the history cannot be rewound either.
     - serious
     - The rewind works from a log of the beats loaded into the output register, not from a saved copy of the
       delivery state.
     - Pipeline model switch ``REWIND_BY_LOAD_LOG``, ``errors``
     - fixed
   * - L11
     - Beat 0 of a read leaves raw and correctable. In the hold cycle the output register is loaded from the state
       before the rewind, so beat 1 leaves ahead of the corrected beat 0.
     - serious
     - The hold stops the output-register load in its own cycle. A replay queue resends the rewound beats in their
       original order before any other beat.
     - Pipeline model switch ``HOLD_BLOCKS_LOADS``, ``errors``
     - fixed
   * - L12
     - A lookup reads tags and valid bits in the cycle in which a fill clears its victim's valid bit. It compares with
       the old valid bit and hits the evicted way.
     - serious
     - Valid bits are read in the compare stage, after the victim is cleared.
     - Pipeline model switch ``VALID_READ_AT_COMPARE``, ``hazards``
     - fixed
   * - L13
     - Found in review of the built sequencer. A write to line C looks up before a fill of C is sent but is dispatched
       after it. The fill unit has already passed the write's lookup, and ``write_seen`` is set only at dispatch, so
       the old lane is installed.
     - serious
     - No fill is sent while a write to its line is in the compare or result stage or the park register.
     - Sequencer unit bench, ``hazards``
     - fixed
   * - L14
     - Found by the top-level testbench. ``rst_n`` or ``s_axil_aresetn`` falls between two edges. With a scan flop as
       the synchronizer's second stage, the synchronized reset asserted only at the next edge, so the port registers
       cleared an edge later and a request taken at that edge went into logic already in reset.
     - serious
     - Both stages are asynchronous kit flops, the second preset, so the synchronized reset asserts at once. They stay
       off the scan chains, because ASAP7 has no scan flop with an asynchronous set or reset.
     - ``resets``
     - fixed

Review of the floorplan and clock changes
=========================================

The reorder macros' move beside the west band and the divider's move up the core tree changed the plan after the
first routing. They were reviewed in the same way, against the requirements and the plan only.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 27 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - The divider's branch is chosen from the arrival at the branch's driver and leaves out the new wire to the
       divider, so ``axi_clk`` stays about 24 ps late at the slow corner (632 against 655 ps). At the fast corner the
       paths from ``clk`` to ``axi_clk`` (the 32 ``s_axil_rdata`` registers) keep an estimated +10 to +20 ps of hold,
       and the flow does not repair hold between the two clocks, so it cannot see or mend a miss there.
     - serious
     - Sign-off times hold at the fast corner alone in both functional modes; a miss there is listed with its
       figure. The top's repair on global routes holds 15 ps of hold margin, and 23 ps more from ``clk`` into
       ``axi_clk`` and back, against the routes' shift of about 14 ps from its estimate on the ninth routing
       (``flow/iecc/grt_repair.tcl``, commit 48df494).
     - Sign-off timing of the routed top (``func_on``, ``func_off``, fast corner). Whole sign-off run on the third
       routing (a route of one router iteration), read endpoint by endpoint from sign-off's timing tables: the 11
       hold misses at FF all start and end in ``clk`` (worst -5.6 ps on a scan-in pin). Every endpoint whose worst
       hold path crosses between the clocks passes: +6.4 ps from ``clk`` into ``axi_clk`` and +4.4 ps the other
       way, both on scan-in pins, and the 32 ``s_axil_rdata`` registers' D pins hold +16.3 ps or more at FF in
       both functional modes. The check is repeated on each new route. On the seventh routing (also a route of one
       router iteration) it fails: hold -208.9 ps at FF and -414.0 ps at SS from ``clk`` into ``axi_clk`` at
       ``s_axil_rdata``, since the tree's hold repair had put five hold cells on the divided clock's source; the
       tree stage now keeps its repairs off those nets (``runs/2026-12-22-seventh-routing.rst``). On the eighth
       routing, the first with that tree, it still fails, by less: hold -10.2 ps at FF and -10.3 ps at SS from
       ``clk`` into ``axi_clk`` at ``s_axil_rdata`` (39 and 8 endpoints), with the ``axi_clk`` registers at a mean
       arrival of 471.8 ps against 468.4 ps for ``clk`` at SS (``runs/2026-12-22-eighth-routing.rst``). On the ninth
       routing, the first route to the router's end, it fails by about as much: hold -12.2 ps at SS (7 endpoints)
       and -10.8 ps at FF from ``clk`` into ``axi_clk`` at ``s_axil_rdata``, read from sign-off's hold tables
       (``runs/2026-12-22-ninth-routing.rst``). The tenth routing, built again and signed off with its route stopped
       after router iteration 8, fails by more: hold -54.5 ps at SS and -40.4 ps at FF from ``axi_clk`` into ``clk``
       at ``u_csr_axil.base_bytes`` (8 or 9 endpoints). The margins above act on no path between the two clocks,
       because the tree stage's hold false path between them stays in the later stages' constraints
       (``runs/2026-12-23-tenth-routing-rebuilt.rst``). The repair on global routes now lifts that exception from
       ``axi_clk`` into ``clk`` before its hold pass (commit 426c9b6). On the eleventh routing (router stopped after
       iteration 8) every hold check passes: +0.4 ps at FF and +11.4 ps at SS in both functional modes, with the
       ``s_axil_rdata`` registers' output hold at +17.9 ps or more (``runs/2026-12-23-eleventh-routing.rst``). On
       the thirteenth routing hold from ``clk`` into ``axi_clk`` at ``s_axil_rdata`` failed by 20.7 ps at SS and
       16.8 ps at FF, a direction that no repair then padded; the repair on global routes now pads it at the slow
       corner (commit 05af678). On the fourteenth routing (router stopped after iteration 6) every hold endpoint of
       ``u_csr_axil`` passes in both functional modes at every corner, worst +8.1 ps at FF and +20.7 ps at SS at
       ``s_axil_rdata[4]`` (``runs/2026-12-24-fourteenth-routing.rst``).
     - passes on the eleventh and fourteenth routings; open until a clean route passes it
   * - F2
     - In ``scan_shift`` the ``axi_clk`` mux takes ``scan_clk`` straight from its port, so the ``axi_clk`` registers
       are clocked about 400 ps before the ``clk`` registers. Hold repair in the flow's session, which leaves
       ``test_mode`` free, pads the functional paths from ``axi_clk`` to ``clk`` with up to about 350 ps of delay
       cells for scan mode alone (the repair started at -347 ps on ``u_csr_axil.base_bytes``).
     - minor
     - The mux's test input is driven from the core tree (``clk_core``) and joined after the tree to the branch that
       clocks the divider flop, so that both trees add about the same insertion in shift. This RTL change after the
       freeze also answers the sign-off misses in ``scan_shift`` that the same skew caused: removal -55.2 ps at the
       core reset synchronizer and output hold -231 ps at ``s_axil_rdata``, both timed against the mean arrival of
       ``scan_clk``.
     - Sign-off ``scan_shift`` hold and removal on the next routed top; the delay cells on the ``u_csr_axil`` paths.
       The bench, coverage and mutants pass on the changed RTL. On the tenth routing rebuilt, removal passed but
       hold missed by -174.1 ps into the gated ``u_csr_axil.base_bytes`` registers, since the flow's shift pass held
       ``scan_en`` at 1, which closes every clock gate in OpenSTA. With ``scan_en`` free in that pass (commit
       426c9b6), the eleventh routing passes hold (+11.4 ps at SS), output hold and removal in ``scan_shift``
       (``runs/2026-12-23-eleventh-routing.rst``).
     - fixed in RTL; on the fourteenth routing, a route stopped after router iteration 6, removal and output hold
       pass in ``scan_shift`` and no ``u_csr_axil`` endpoint misses hold; the shift hold misses there are the
       functional ``pending.stage_line`` D pins (``signoff/pending``)
   * - F3
     - The plan's forward path assumed three stages of about 110 um with ``rd2`` midway, which no script places, and
       gave no budget for the corrected beat's write to the macros, now 150 to 190 um away. It quoted tree figures
       from the placement before the move.
     - minor
     - The forward path and the divider figures in the plan are rewritten for the new positions (at least 204 um
       for one stage, about 165 ps of wire; about 150 ps to the macros, estimates).
     - Path reports of the routed top
     - fixed
   * - F4
     - The plan disagreed with the scripts on the grid (straps every 10.8 um against 5.4 um in ``pdn.tcl``) and on
       the pin order of both edges.
     - minor
     - The plan now states the scripts' grid and pin order.
     - ``flow/iecc/pdn.tcl``, the floorplan log's pin lines
     - fixed
   * - F5
     - The move was judged by a global route of the placement before the tree (no hold cells, one 3,460-pin clock
       net). The route after the tree, with 6,394 hold cells, still had 217 overflow at its fifth extra iteration,
       much of it on sequencer clock nets at about (147, 66) um.
     - minor
     - The record cites the route after the tree, which ended with no overflow after eleven extra iterations.
     - Second routing of the top level (runs)
     - fixed
