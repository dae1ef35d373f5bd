First placement
===============

Both levels of the complete RTL (commit 4ca7521) went through synthesis, floorplan, global and detailed placement on
the designed floorplan. ``check_cache`` was placed first and its views, written one corner a session, fed the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Cells at synthesis
     - Cells placed
     - SLVT share
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - check_cache
     - 191.54 x 50.76
     - 7,248
     - 7,780
     - 13.4%
     - -47
     - -17
   * - iecc
     - 278.10 x 140.13
     - 69,232
     - 72,761
     - 9.9%
     - -608
     - -14.5

Starting utilization at ``iecc`` was 54.0% (cells 9,691 um2, the reorder macros and the partition outline
10,846 um2, core 38,071 um2), and 58.8% once placed. The floorplan check passed at both levels: pins on their edges,
the partition against the north edge with its lower edge 10.7 um above the keep-out, the keep-out free of cells
and blocked on M1 to M4, the reorder macros in mirrored pairs.

Diagnosis
---------

The timer grouped the failing endpoints by start and end. Almost all of the negative slack at ``iecc`` came from a
few paths::

    -607.9 ps     1  u_reorder_buffer.rd1_tag -> u_check_cache/bank_read_valid
    -411.3 ps     8  u_reorder_buffer.rd1_tag -> u_check_cache/bank_read_row[]
    -218.7 ps    16  u_reorder_buffer.rd1_tag -> u_check_sequencer.pending.entries[]
    -204.2 ps    26  u_ecc_codec.decode_valid_out -> u_check_sequencer.reads.sch_rd_addr[]
    -166.6 ps ~1400  u_check_sequencer.park_valid -> writes.accept_mask / decode_mask, slots.write_mask
    -110.2 ps     2  u_power_control.status_cache_on -> u_check_sequencer.pin_query_ways[]

The worst path reads the registered return tag, fans it out over the 64-entry slot table through a chain of
seven buffers, selects the bank address and drives it across the die to the partition, whose input budget ends at
601 ps. The codec's error event steered the slot table's shared block read that also forms the next read command,
and the park register's select fed the dispatch comparators directly.

A repair_timing pass on this database (``3_6_place_repair_timing``) brought the setup WNS to -99 ps with only the
bank address paths left failing, and hold to -0.2 ps, which showed that the rest needed no RTL change.

Fix
---

* The slot table is read in cycle 0 from the ``dp_rd`` pins, and the bank address is registered at the end of
  cycle 0, so in cycle 1 it leaves a flop for the partition.
* Error events are registered before their address is read from the shared block read.
* The dispatch comparators read the next block from a register.
* The pin answer compares against the sequencer's own copy of the fill set.

The partition met setup and hold after one ECO round (``make eco-check_cache``): +0.4 ps and +10.0 ps, with 387
hold buffers added.
