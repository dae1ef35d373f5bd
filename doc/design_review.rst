=============
Design review
=============

Before any design work, the plan was reviewed against the requirements by reviewers who had no part in it. They worked
concrete cases through it and reported only faults they could show. The first table lists those findings and how the
plan was fixed. The second lists faults found later, while the specification was written and the protocols were
model-checked.

Covering runs are the testbench runs named by their plusargs (``+test=stream``, ``latency``, ``errors``,
``workload``, ``hazards``, ``resets``, ``power``, ``registers``, ``backpressure`` and ``random``), the Murphi models run
by ``make model``, the floorplan and placement runs with the floorplan check, and the scan shift simulation.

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
     - Scan shift simulation through all 16 chains on the final netlist.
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
