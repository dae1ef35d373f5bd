Partition routing
=================

The partition ``check_cache`` was taken from placement through the clock tree, global and detailed routing, fill
and GDS for the first time. Four tree and routing runs were needed before global routing finished without overflow.
Each is listed with the tool's own lines, the cause that was found, and the fix in the next run.

Scan chains
-----------

The flow now stitches the chains after global placement (``flow/lib/scan.tcl``), by clock root and then along a
snake of 5 um bands. The partition has one clock root and 1,370 scan flops in two chains of 685, with no lockup
latch. The floorplan check holds the placed database to the stitching report link by link. With two lines of the
report swapped it failed as it should::

    FAIL scan_chain_links: 3 broken links {fill_unit.line_tag\[11\]$_DFF_P_ (chain 0)} ...

Tree run 1: memories on leaf nets
---------------------------------

The memories' clock pins were detached before the tree and connected afterwards to the leaf net of the nearest
flop that had shared their clock. Hold repair stopped::

    final |       1 |    1977 |            0 |    +3.2% | -122.428 | -17936.227 | banks[5].data_memory.memory/wd_in[6]
    [ERROR RSZ-0060] Max buffer count reached.

A trial tree showed the cause. The leaf net grew a 30 um branch to a 25 fF clock pin, and the bank's clock arrived
at 304.6 ps against 162.4 ps at the flop that writes it (fast corner). Each memory now gets a clock buffer of its
own (``hang_memory_clocks`` in ``flow/lib/clock.tcl``).

Global route run 1: signals up to M5
------------------------------------

With a buffer per memory, hold closed (+1.0 ps) and setup reached +0.8 ps. Global routing then did not converge in
30 extra iterations. The congestion report had 4,090 gcells over capacity, all horizontal, spread over the whole
strip, with a capacity of 6 over the memories. With M5 as the top layer, M2 and M4 are the only horizontal layers,
and the memories block both. The partition now routes on M2 to M6, and the top crosses it on M7.

Global route run 2: buses across the strip
------------------------------------------

With M6 the overflow stayed spread over the strip (usage about 7 against a capacity of 6 over the memories). The
nets in the report were the bank write data and the read data. A fill writes the same 64 bits of ``fill_data`` to
bank j on its first beat and to bank j + 4 on its second, and all 256 fill pins stood in one group, so every bit
crossed half the strip twice. Banks j and j + 4 now face one channel, with their 64 fill pins under it.

Tree run 2 and 3: hold buffers that did not fit
-----------------------------------------------

The new placement needed far more hold repair. A first run ran out of buffers again, and with the limit raised to
the design's size the detailed placement that follows repair failed::

    [INFO RSZ-0032] Inserted 4746 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.

A count of the hold endpoints on a trial tree showed 804 flop data pins, 487 bank data inputs and 212 scan inputs.
The data pins are input-port registers clocked up to 57 ps after the mean arrival that the port budgets count from,
and the bank inputs carry the memories' 50 ps hold time. Smaller sink clusters (16 and 10 sinks, 20 and 12 um)
changed neither count. The repair now may use the platform's ``HB`` delay cells, and the memory buffers are driven
from three levels above the nearest flop, which put a bank's clock at 172.8 ps against 172.7 ps at its flop. Hold
then closed at +2.7 ps with 69 buffers in the last pass, and setup at -20.1 ps on the write queue's clock-gate
enables.

Global route run 3: the tag channel
-----------------------------------

Global routing now ended with a total overflow of 208, all within 30 um of the west end::

    M3              122913         58720           47.77%             0 /  2 / 50
    M5              143524         36158           25.19%             0 /  2 / 91
    [ERROR GRT-0116] Global routing finished with congestion.

The nets in those gcells were the tag macro's read data and the fill unit's row write data. The tag macro has no
partner, so both its data buses turn down one channel. That channel is now 10.8 um wide, which makes the strip
195.86 um wide.

Global route run 4
------------------

Global routing finished without overflow in 162 s, at 28% usage over M2 to M6 and 124,465 um of wire. After the
repair that follows it, setup was -6.2 ps (three clock-gate enables in the write queue) and hold +5.1 ps.

Detailed routing and sign-off
-----------------------------

Detailed routing took 27 minutes on 8 threads and ended with no violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

The partition's views were then written from the final database, one corner a session. A whole sign-off run
(``signoff run signoff/check_cache.toml --record``, commit f7f1326 with the scan port budgets added) passed 24
checks, among them placement, grid, routing, DRC, LVS, equivalence, RTL match, structure, crossings, gate-level
simulation, coverage, mutants, power and clocks. Three stay open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - slack
     - setup -12.1 ps at SS (6 endpoints, ``bank_read_valid`` to a bank address), hold -18.3 ps at FF (9 endpoints,
       ``bank_read_row`` to a bank address)
     - 0
   * - electrical
     - 4 pins over the slew limit at SS, worst 327.5 ps
     - 320 ps
   * - ir
     - 0.70% on VDD_SW and 0.66% on VSS, at the memory clock buffers in the pair channels
     - 0.6% (the partition's share)

The cells are 9,720 without fill and taps (2,749 of them timing repair buffers, most of them hold delay cells), and
power on the workload is 50.7 mW. Two mutants survive: ``cache_fill_unit.sv:144`` (the abort on a matching write in
the fill's accept cycle, stuck at 0) and ``cache_write_queue.sv:153`` (``head_from_fill`` stuck at 1 in the
ring's fill flag). Neither has a better test yet. ``runs/signoff.csv`` holds this run's figures, written by the
sign-off command's ``--record``.

Both worst drop points are memory clock buffers (``BUFx12f``), which switch every cycle into a memory's 25 fF
clock pin and its wire. What was not run: a routed ECO for the slack and slew misses, and a denser grid or smaller
memory clock buffers for the drop.
