First routing of the top level
==============================

The top level ``iecc`` was taken from placement through the clock tree, global and detailed routing, fill and GDS
for the first time, on the routed partition's views (LEF and Liberty written from its final database, one corner
a session). The RTL is that of the freeze, commit d641893.

Scan chains
-----------

Stitching after global placement found two clock roots, ``clk_core`` with 15,332 scan flops and ``axi_clk`` with
84. The 15,416 flops form chains 0 to 13 of 1,101 or 1,102 flops. Chain 13 passes from the core flops to the
``axi_clk`` flops through one lockup latch (``scan_lockup_0``, listed under ``[[allow]]``). The floorplan check
passed on the placed database::

    PASS scan_chain_count: 14 chains, target 14
    PASS scan_chain_balance: chain lengths 1101 1102
    PASS scan_chain_cover: 15416 flops on chains, 15416 scan flops
    PASS scan_chain_links: 0 broken links

Partition outline in the top's database
---------------------------------------

The top's synthesis stage writes the partition's LEF into its database, so a new partition outline did not reach
the top's floorplan until that stage ran again (the floorplan log still read ``191.54 x 50.76 um`` after the
partition had grown to 195.86 um). The stage now depends on the LEF. The routed partition's LEF differs from the
placed one only in the height of its bloated obstructions (50.504 against 49.703 um), which the top's router needs,
so the top was placed again on it.

Tree run 1: setup repair without end
------------------------------------

After the tree, setup stood at -369 ps. The repair brought it to about -75 ps within 500 moves and then ran for
25 minutes without progress on 232 endpoints, all behind the cycle-0 slot read from the ``dp_rd_tag`` pins and the
clock-gate enables of the pending entries::

     1440* |  15 |  777 |  123 |  3 |  61 |  +0.1% |  -74.854 |  -16043.5 |  -5268.1 |  232 | u_check_sequencer.bank_read_valid$_SDFF_PN0_/D

Those paths need a change in the logic, which the freeze now asks a report for. Setup repair after the tree stops
after 800 moves, and the repair after global routing is left out for this pass.

Tree run 2: a false hold miss between clk and axi_clk
-----------------------------------------------------

Hold repair then started at -457.7 ps and -93.9 ns over the reads of the register block::

       80 |  0 |  2 |  0 |  +0.1% | -457.658 | -93884.492 | u_csr_axil.s_axil_rdata[5]$_SDFF_PN0_/D

This is the trap of a divided clock with two corners in one session: ``axi_clk`` takes the slow corner's latency up
to its divider at the fast corner as well. Sign-off times one corner at a time. The flow now leaves hold between
``clk`` and ``axi_clk`` to sign-off (``flow/iecc/clock.tcl``, with its reason).

Tree run 3
----------

With both changes the stage finished in 32 minutes (1,921 s). In the flow's own two-corner session, on placement
parasitics::

    final |  5 | 2434 |  92 |  3 |  58 |  +0.1% |  -99.072 |  -15962.0 |  -2292.2 |  57 | u_check_sequencer.reads.pick_gate.gate/ENA
    final |  8 |  198 |   0 |  +2.8% | -145.135 | -1684.066 | u_csr_axil.base_bytes[3].base_gate.gate/ENA
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Setup ends at -99.1 ps on clock-gate enables of the read queue, behind the same slot-read paths. Hold repair
started from 5,757 endpoints and -273 ps, and left -145 ps on the clock-gate enables of the register block, which
are clocked on ``axi_clk`` and so carry the same two-corner error. The stage inserted 6,297 ``HB`` delay cells.
The cells are 82,368 at this stage, without taps and fill.

Global route: overflow around the east reorder pair
---------------------------------------------------

Global routing did not converge. After five extra iterations the congestion report held 3,654 gcells and a total
overflow of 7,230, nearly all horizontal, in the south half between x = 140 and 180 um (the east pair of reorder
register files) and y = 0 to 60 um, with a vertical spot near x = 120 to 140 um under the partition. The nets most
often named there were::

    u_check_sequencer.update_word[]                          989
    clknet_0_u_check_sequencer.slots.slots[].slot_clock       880
    u_reorder_buffer.response.return_data[]                  842
    fill_data[]                                              740
    u_check_sequencer.slots.slots[].slot_gate.enable         565
    fe_rsp_data[]                                            561
    u_reorder_buffer.macros[].bank.read_data[]               501

Those are the buses that run east and west past the reorder pair: the 256-bit fill data and the write-through
word from the sequencer to the partition, and the read data from the reorder macros to the west response pins.
The pair stands across their path in the band that every one of them uses. This is where the pass stopped:
detailed routing was not started, because the flow's rule is to start it only without overflow. The next pass
moves the reorder pairs out of the bus band or gives the band more rows, and is judged again at global routing.

Checks on the clock-tree netlist
--------------------------------

With no final netlist at the top, the project's gate-level checks ran on a netlist written from the top's
clock-tree database (``make gatesim-netlist-iecc GATESIM_DB=4_cts``) and the partition's final netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, all 16 chains (Verilator, two random starts)
     - pass: 1,101 or 1,102 flops in chains 0 to 13, 685 in chains 14 and 15, 226 s
   * - Scan shift, the partition alone (Icarus)
     - pass: two chains of 685
   * - Vt mix
     - pass: SLVT is 11.15% of 92,088 logic cells over both levels (11.12% at the top, 11.43% in the partition)
   * - Starting utilization
     - pass: 54.02% against 54% (window 53 to 55%)
   * - Power-down and power-up with the partition's outputs unknown (Icarus, four-state)
     - pass: 56 reads and 112 beats checked, 38 check reads, no mismatch, no unknown sample on any of the 35
       always-on outputs, 101 s
   * - Known outputs after reset (Icarus, four-state)
     - pass at both levels, 35 top outputs over 184 cycles, and on the RTL of both levels

Each project check was also seen to reject a bad input, on the placed netlists of this pass:

.. list-table::
   :header-rows: 1

   * - Check and bad input
     - Output
   * - scan shift, one flop skipped in a chain (``make scan-sim-broken``)
     - ``[scan iecc]     3     1101     1100    direct  FAIL  length 1100, expected 1101``
   * - reset, the flop behind ``pwr_off_ack`` fed from its own output (``make reset-sim-broken``)
     - ``[reset iecc] PASS: the broken design was caught, unknown: pwr_off_ack``
   * - power cycle, the clamp on ``lookup_block`` bypassed (``make power-sim-unclamped``)
     - ``UNKNOWN cycle 1098: fe_req_ready (control output), VDD_SW off``
   * - cell models, a master without a model
     - ``prepare_cells: FAIL, 1 masters have no model: INVx9_ASAP7_75t_L``
   * - flat timing, a partition SPEF of one unknown net
     - ``FAIL flat_timing: func_on slow: no result (8590 drivers with loads lack parasitics, more than 5)``
   * - Vt mix, every LVT cell of the top swapped for SLVT
     - ``FAIL vt_mix: SLVT is 92.27% of 75370 logic cells over both levels, above 28%``
   * - utilization, the partition's floorplan given as the top's
     - ``FAIL utilization: expected one check_cache instance, found 0: this is not the top level``
   * - port skew, the partition's SPEF given for the top
     - ``FAIL port_skew: 71807 drivers with loads lack parasitics, more than 5``
   * - IR drop, ``drop/VDD_SW`` renamed in a copy of the sign-off report
     - ``FAIL ir_drop: iecc: ...report.json gives no drop for VDD_SW``

A bypassed clamp on ``result_valid`` was not caught: the design reads that output only while lookups are enabled,
which they are not with VDD_SW off. Scan shift at the top runs in Verilator, two-state, from two random starts,
because Icarus shifted the top at about 0.35 cycles a second. The power bench sends no writes while VDD_SW is off,
and only the partition's outputs are forced unknown, not its flops and memories.

What was not run: detailed routing and everything after it at the top, flat timing, port skew and IR at 1.25 times
peak on real figures, and the hand-off views of the top (``make views``).

Global route run 2: placement density 0.55
------------------------------------------

The layout picture of the clock-tree database showed the cells packed around the reorder macros and the centre of
the south half, with the east of the south half half empty. The placement density went from 0.62 to 0.55
(commit 12cd9c0), and the top was placed, given its tree and globally routed again on the same floorplan. The
cells now spread over the whole south half (58.9% utilization as placed, as before). After the tree the flow read
setup -148.2 ps (58 endpoints left, the same slot-read paths, now longer) and hold -234.3 ps on the register block's
``axi_clk`` inputs.

Global routing again did not converge, but after five extra iterations the overflow was 4,517 in 2,449 gcells,
against 7,230 in 3,654 at 0.62. The vertical overflow under the partition was gone, and what is left is horizontal,
between x = 120 and 200 um and y = 0 and 80 um::

    fill_data[]                                              1223
    u_reorder_buffer.response.return_data[]                   774
    clknet_0_u_check_sequencer.slots.slots[].slot_clock       733
    u_reorder_buffer.macros[].bank.read_data[]                622
    u_check_sequencer.address_block[]                         562

Spreading the cells helped, and the rest is the floorplan: the fill data from the east ``dp_rd`` pins to the
partition and the reorder read data to the west response pins cross each other at the east reorder pair, whose
macros block M2 and M4 over 33.6 um of height. The next pass moves the reorder pairs out of the path of those
buses, and is judged again at global routing.
