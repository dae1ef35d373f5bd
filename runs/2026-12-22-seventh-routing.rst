The top on the partition's final views, its first routes and a bounded route
============================================================================

This record covers the top's rebuild on the partition's final views (commit ac5d2b9 and on), its repair on global
routes with the grid over the partition and the bank read registers' clock delay drawn before detailed routing
(commit b81b236), a detailed route stopped after the router's first iteration because the whole route would not end
within the session, and the route, finish and sign-off that followed with the router bounded to its first iteration
(commit 42c3932). Threads: 7 for the tree and global route, 15 for detailed routing.

Tree and global route on the partition's final views
----------------------------------------------------

Synthesis was current. The floorplan took 114 s, global placement 381 s and detailed placement 188 s, with
72,464 cells placed. The tree stage took 2,765 s:

* The partition's clock pin came 79 ps after its target (318.7 against 239.7 ps; the view's latency is 261.8 ps and
  the ``clk`` registers' mean 501.5 ps). The sixth routing's tree, on the first repair's views, had it 61 ps late.
* The register files' clocks came within 15 ps of the registers' mean (491.1 to 493.1 ps against 505.6 ps).
* The ``axi_clk`` registers came to 548.0 ps against 509.6 ps for the ``clk`` registers (855.9 ps before the
  divider's clock was moved).
* 135 clock nets were split with 282 buffers.
* Setup repair after the tree ended at -40.2 ps (worst ``u_check_sequencer.bank_read_lane[0]``); hold repair added
  5,854 cells and met its 5 ps margin on placement estimates.

Global routing took 1,167 s for the stage (479 s in the router) and ended without overflow after 11 extra
iterations, with 1,033,078 um of wire on 82,195 nets::

    M2              685095        345098           50.37%             0 /  0 /  0
    M3              922075        433817           47.05%             0 /  0 /  0
    M4              724910        321241           44.31%             0 /  0 /  0
    M5              686423        189183           27.56%             0 /  0 /  0
    M6              478373        194433           40.64%             0 /  0 /  0
    M7              482628         25045            5.19%             0 /  0 /  0
    Total          3979504       1508817           37.91%             0 /  0 /  0

Repair on global routes
-----------------------

The repair now begins by drawing the supply straps over the partition again (``flow/iecc/grid_repair.tcl``, 248
VSS shapes taken off and the partition's grid drawn with M8 straps every 2.5 um), so that the router sees the final
grid, and by putting two delay buffers after the bank read registers' clock gate, so that its repairs see the later
clock. ``insert_buffer`` stopped on signal 8 in the legalizer (``dpl::Opendp::pointOffMacro``) until
``detailed_placement`` had run once in the session; that call moved no cell.

First run (commit b81b236):

* Before the repair: setup -65.4 ps, hold -52.2 ps on global routes.
* Slew repair: 282 buffers on 148 nets (147 slew and 2 capacitance misses).
* Setup repair on the worst 10% of 89 failing endpoints ended at -14.4 ps (``u_check_sequencer.bank_read_row[4]``).
* Hold repair found 537 endpoints within its 5 ps margin and added no cell (RSZ-0064), with the worst at -46.1 ps:
  ``u_check_sequencer.read_slot[0]``, from the ``dp_rd_tag`` ports, on nets that also carry the worst setup paths.
* The incremental global route after the repair ended without GRT-0228 this time. Setup then read -24.4 ps and hold
  -48.2 ps.

A trial in a scratch folder on the sixth routing's global routes split each failing hold endpoint off its net with a
buffer of its own before the hold repair (``insert_buffer -load_pins``): 77 nets for 149 endpoints, after which the
hold repair added 464 cells and ended at +4.75 ps. Setup there read -62.0 ps after the incremental global route,
behind a 150 ps stage on the net from the ``dp_rd_tag[5]`` input buffer, not explained yet. On placement estimates the
stock hold repair had met all 22 failing endpoints of the same database with 22 cells.

Second run (commit 42c3932, with that split): 115 nets split for 224 endpoints, 464 hold cells, hold repair at
+5.0 ps; legalization placed every cell (largest move 3.4 um); on the new global routes setup read -43.7 ps and hold
-1.0 ps. The stage took 1,035 s.

Detailed route to the router's end, stopped
-------------------------------------------

The first run's route went on to detailed routing on 15 threads. The router's first iteration took 62 min 38 s and
left 53,605 violations (fourth routing: 35,693 in 64 min 48 s on 14 threads), peak 34.9 GB::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      1      0      2      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0   1148      0    689      0     94      0     46      0
    EOL                  0   2178      0    954      0    674      0     68      0     10      0      2
    Metal Spacing      110   1270      0   5498      0   1918      0    445      0     76      0     14
    Recheck             34   4861      0   3639      0   1295      0    337      0     59      0      4
    Short                0   5275    300   2309     70   1930     93    404     23    248      4     10
    eolKeepOut           0  10656      0   3044      0   3387      0    375      0     42      0      9

Against the fourth routing, M3 metal spacing rose from 2,429 to 5,498, M2 shorts from 2,421 to 5,275 and M2
end-of-line keep-out from 7,593 to 10,656. Between the two, the top's M5 straps went from every 5.4 um to every
2.7 um (fifth routing), which doubles the stacks of V2, V3 and V4 from the M2 rails to M5 and their M3 and M4
landing shapes; the router's region query held 106,014 V2, 70,676 V3 and 72,788 V4 shapes. That is the likely cause
of the rise, read from these counts and not yet tried. The fourth routing had needed 110 and 88 minutes for its
next two iterations, so the whole route would not have ended in this session, and it was stopped at the start of
its second iteration.

Bounded route and finish
------------------------

The route stage ran again with the hold split (commit 42c3932) and the router bounded to its first iteration
(``make route-iecc ROUTE_END_ITER_iecc=0 ROUTE_CORES_iecc=15``), so that fill, GDS and sign-off could run in the same
session. The stage took 5,505 s: 1,035 s of repair on global routes, then 65 min 47 s in the router (peak 35.6 GB),
which left 53,227 violations in the same pattern as above::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1130      0    710      0     90      0     40      0
    EOL                  0   2237      0    953      0    621      0     75      0     12      0      1
    Metal Spacing      129   1238      0   5504      0   1954      0    450      0     76      0     13
    Recheck             39   4965      0   3525      0   1289      0    350      0     59      0      4
    Short                0   5243    276   2170     82   1911     87    395     19    247      3      8
    eolKeepOut           0  10791      0   2961      0   3159      0    354      0     54      0      3

The finish stage (fill, final report and the GDS merged with the partition's) took 394 s. The layout picture in
``doc/images/iecc_routed.png`` is of this database (``make image-iecc IMAGE_STAGE=6_final``). The layout is not
clean: every figure below that rests on its wires reads a route with those violations, shorts among them.

Project checks on the final netlists
------------------------------------

* ``make gatesim``: scan shift passes on all 16 chains (1,101 flops on the longest top chain, 685 on each chain
  through the partition; Verilator, two random initial states, no chain output that depends on them), the
  power-down and power-up run passes (56 reads, 729 cycles off with the partition's outputs forced unknown, no
  always-on output unknown, no mismatch after the refill), and the reset run passes at both levels (35 top outputs
  over 184 cycles, none unknown).
* ``make measure-vt-mix``: SLVT is 10.52% of 92,877 logic cells over both levels (limit 28%).
* ``make measure-utilization``: 54.10% at the floorplan (target 54%).
* ``make measure-port-skew``: at the slow corner 302 of the 15,332 ``clk`` registers lie outside the 55.6 ps window
  (worst 95.4 ps from the mean, ``u_check_sequencer.writes.dp_wd_valid``), and 4 at the fast corner; the 88
  ``axi_clk`` registers lie within theirs, but at a mean of 865.7 ps against 467.3 ps for ``clk``.
* ``make measure-flat-timing`` (both final netlists with the flow's SPEF): at the slow corner setup -102.7 ps into
  the partition's input ``write_queue.head_word[34]`` behind a 299.5 ps hold cell at the partition's input, and hold
  -414.0 ps from ``u_csr_axil.last_error_address[22]`` (``clk``) into ``s_axil_rdata[22]`` (``axi_clk``); at the
  fast corner setup +134.4 ps and hold -208.9 ps; the same in ``func_off``.

The ``axi_clk`` registers came some 400 ps after the ``clk`` registers because the hold repair after the tree had
padded the divided clock's source: the final netlist has five ``HB4xp67`` cells (``hold4541`` and on) between the
divider flop's output and the inverter that drives ``divider_phase``, which feeds both the ``axi_clk`` source buffer
and clk-domain logic. The tree stage had measured the ``axi_clk`` registers at 548.0 ps before its repairs. The tree
stage now marks those two nets dont_touch before its repairs (``flow/iecc/clock.tcl``, commit 56068a4); the tree has
not run with it yet.

Whole sign-off run on the top
-----------------------------

``signoff run signoff/iecc.toml -j 12 --record`` on this layout (commit 42c3932 for the layout, sign-off
configuration of commit ac5d2b9) took 2,909 s and said SIGNOFF FAIL: 20 checks passed; rtl and levels failed only
because their pending rows had nothing left to cover; routing, ir, drc, lvs, slack, clocks and electrical stay open.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - rtl
     - passes on the routed netlist (the synthesis that maps the arrays by entry): every compared output matches; 272
       of 48,057 compare points rest on 20,000 random cycles; only the pending row failed, and it is removed
   * - levels
     - passes; only the pending row failed, and it is removed
   * - slack
     - setup -60.5 ps in func_on at SS (211 endpoints, ``dp_rd_tag[0]`` to ``u_check_sequencer.bank_read_valid``),
       output setup -64.5 ps at ``scan_out[13]``; hold -414.0 ps at SS, -278.7 ps at TT, -208.9 ps at FF from
       ``clk`` into ``axi_clk`` at ``s_axil_rdata`` (32 to 44 endpoints); in scan_shift removal -41.7 ps from
       ``rst_n`` and hold -101.9 ps (62 endpoints)
   * - clocks
     - port skew: 303 of 1,778 ``clk`` port registers outside the 55.6 ps window at SS (worst 95.4 ps,
       ``u_check_sequencer.writes.dp_wd_valid``), 6 at TT, 4 at FF; clock slew 91.1 ps at TT on 60 of 15,420 clock
       pins (third routing: 176 ps on 418)
   * - electrical
     - 368 pins over the 320 ps slew limit at SS (worst 438.5 ps), 2 over the capacitance limit
   * - ir
     - VSS 5.82% (40.8 mV) and VDD_SW 8.41% (58.9 mV), both at the partition, against 1.8% (third routing: 11.82%
       and 31.92%); VDD stopped on a bump point that lay on no VDD wire, see below
   * - routing
     - 47,261 violations in 39 rules, no open net
   * - lvs
     - 2,383 shorts, VDD to VSS among them; no open net
   * - drc
     - 1,969 violations of 18 rules on 84 of the 420 windows (M4 bends 638, M4 spacing 931, V4 spacing 167)
   * - lock, placement, size, grid, design, structure, bench, coverage, crossings, equiv, macros, parasitics,
       corners, power, gatesim, mutants, exceptions, constrained, sdc, goals
     - pass

The redrawn grid over the partition brought VDD_SW from 31.92% to 8.41%, the 59 mV that the fourth routing's grid
trial had read with OpenROAD's solver; it is still over the top's 1.8%.

sign-off's ir stopped on VDD with ``power.sources: ['M9', 18.0, 14.0] lies on no wire of VDD``: the grid generator
trims each VDD strap on M9 at its last crossing, 17.2 um from the die's south edge, and the four south VDD bumps
had a point each at 14 um. ``scripts/bumps.tcl`` now keeps only points on an M9 shape of their net and stops on a
bump left without one (32 points on VDD, 8 on VDD_SW, 40 on VSS), and ``flow/iecc/bumps.toml`` was regenerated
(commit 069c40c). ``signoff run --only ir`` with the mended list then read 4.17% on VDD (29.2 mV at
``u_reorder_buffer.macros[1]``), and the same 5.82% on VSS and 8.41% on VDD_SW. The project's drop at 1.25 times the
peak workload (``make measure-ir-drop``) needs sign-off's power and ir from one run; on the whole run it stopped, as
it should, on the missing VDD figure, and on the ir-only run on the missing power check.

What was not run
----------------

* The route to the router's end: stopped after its first iteration in both runs. The denser M5 grid as the cause of
  the rise in violations is read from the counts above and has not been tried.
* The top's routed repair, now left out of the chain (``ROUTE_REPAIR_iecc`` empty in ``flow/flow.mk``).
* The tree with its repairs kept off the divided clock's source (commit 56068a4): written and its Tcl run on the
  final database, but the tree stage has not run with it, so the ``clk`` to ``axi_clk`` hold figures above are from
  the tree without it.
* The setup of -62.0 ps in the hold-split trial, behind a 150 ps stage on a ``dp_rd_tag`` net, was not traced
  further; on the flow's own run setup read -43.7 ps on global routes and -60.5 ps at sign-off, the worst again from
  ``dp_rd_tag``.
* The bump list's new stop on a bump left without a point has not been seen to fail on a bad database.
