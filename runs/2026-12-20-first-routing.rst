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
