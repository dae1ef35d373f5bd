Sizing the pending table
========================

The plan sizes the block at about 50,000 placed cells over both levels, with ``PENDING_ENTRIES`` the parameter that
moves it (32 planned, 16 to 48 accepted). The first synthesis of the complete RTL showed that the logic outside the
pending table already exceeds that figure, so the parameter was set to 16, the value nearest the estimate.

Runs
----

The top level was synthesized by the project's flow (Yosys with read_slang, ASAP7 slow corner, LVT and SLVT, the
partition as a black box) at commit 69dbe1f with the parameter at 16. The sequencer alone was also synthesized with
Yosys and ABC at 16, 32 and 48 entries to see how the parameter moves the size.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Flip-flops
   * - iecc at 16 entries, flow synthesis
     - 69,380
     - 15,249
   * - check_cache, flow synthesis
     - 7,248
     - 1,370
   * - sequencer alone at 16 entries
     - 41,291
     - 10,899
   * - sequencer alone at 32 entries
     - 54,107
     - 13,113
   * - sequencer alone at 48 entries
     - 67,881
     - 15,359

Each pending entry costs about 800 cells, mostly its 64-bit check word with its capture select and its 31-bit line
compare. The rest of the sequencer holds the 64-slot table with a block address per slot (used by ordering rule 1 and
the last-error address), the 64-entry hit queue, eight write entries with their read masks, and the write-data FIFO.
These were written to the specification, so no function was cut to reach the estimate.

Decision
--------

``PENDING_ENTRIES`` is 16. The placed total of both levels is then about 80,500 cells (72,761 at iecc and 7,780 in the
partition, see the first placement record), the nearest the range allows to 50,000, and well under the limits' bar
of 90,000 placed cells at iecc. Sustained random-read throughput scales with the parameter; at 16 the workload run
measures 0.372 beats per cycle.
