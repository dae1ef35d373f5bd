Third routing of the top level
==============================

The top level ``iecc`` was taken from its fixed placement (each register file pair's channel centred on a VDD and
VSS pair of M5 straps, commit b44c948) through its clock tree, global routing, the repair on global routes and a
detailed route bounded to one iteration, then fill, GDS and sign-off. The RTL is that of the freeze, commit
d641893; the partition's views are those of the partition routing run. Threads: 8 for the tree and global route,
14 for detailed routing.

Clock tree
----------

The tree stage ran in 2,487 s (commit 2eb4379 for the whole run; the tree and global route ran before the route
settings were committed, which only the route stage reads)::

    Clock: 8 memory clock pins detached before the tree
    Clock: axi_clk takes u_clock_divider.phase$_SDFF_PN0_ from delaynet_114_clk; clk registers 609.8 ps,
      axi_clk registers 950.8 ps before, target 269.3 ps
    Clock: after, clk registers 613.2 ps, axi_clk registers 653.9 ps
        final |  4 | 3072 |  71 |  1 |  39 |  +0.1% |  -64.357 |  -14676.9 |  -1949.2 |  72 | u_check_sequencer.bank_read_row\[0\]$_DFF_P_/D
        final |  2 | 5862 |   0 |  +2.6% |   5.002 |   0.000 | u_check_sequencer.writes.entries[4].stored_second[17]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 5862 hold buffers.

Setup repair stopped after its 800 moves at -64.4 ps on 72 endpoints (the previous placement: -77.3 ps on 61).
Hold was repaired to +5 ps with 5,862 ``HB`` cells (previously 6,394).

The worst setup paths after the tree, with the flow's constraints and placement parasitics, all start at the
``dp_rd`` and ``sch_rd_ready`` ports (500 ps external delay) and end in the sequencer's bank read request::

    -63.2 u_check_sequencer.bank_read_row[0]$_DFF_P_/D     (from dp_rd_tag[5])
    -59.1 u_check_sequencer.bank_read_valid$_SDFF_PN0_/D
    -55.8 u_check_sequencer.reads.pick_gate.gate/ENA
    -41.4 u_check_sequencer.pending.stage_line[17]$_DFF_P_/D

On the worst one the capturing register's clock arrives 540 ps after the edge, 73 ps before the mean arrival that
the port budget counts from (613.7 ps): it hangs behind ``u_check_sequencer.bank_gate`` on a shorter branch. The
input buffer drives 30 fF to the tag decode with a 220 ps slew and 71 ps of wire. Either would recover most of the
miss: a later capture clock for the bank read registers, or a repeater on the tag pins' wires.

Global routing
--------------

Global routing ended with no overflow (1,193 s for the stage, 6 min 32 s in the router)::

    M2              686191        338461           49.32%             0 /  0 /  0
    M3              965158        431352           44.69%             0 /  0 /  0
    M4              743429        331547           44.60%             0 /  0 /  0
    M5              730604        175021           23.96%             0 /  0 /  0
    M6              479254        187792           39.18%             0 /  0 /  0
    M7              482628         15998            3.31%             0 /  0 /  0
    Total          4087264       1480171           36.21%             0 /  0 /  0

Trial of layer adjustments
~~~~~~~~~~~~~~~~~~~~~~~~~~

Most of the first detailed route's violations were on M2 (half), M3 and M4, and M5 and M7 carried little. A
global route of the previous placement's tree database was tried with more of M2 and M3 held back (adjustments M2
0.5, M3 0.4, M4 0.3, M5 0.2, M6 0.2, M7 0.15, against the platform's 0.25 on every layer). It moved a quarter of
M2's demand up (M2 259,328 against 344,886; M5 247,845 against 168,253; M7 64,997 against 19,247), for 5% more
wire and 10% more vias, but needed 27 extra iterations and 45 minutes to end without overflow (the stock setting:
11 extra iterations, 6 to 8 minutes); its overflow sat in the column x = 140 to 180 um, y = 0 to 90 um, where the
stock setting also had its last overflow. A second setting (M2 0.6, M3 0.45, the rest 0.15 to 0.3) had six times
the first one's overflow after five extra iterations (1,922 against 272 congested gcells) and was stopped. Neither
was taken into the flow: whether the first one routes faster in detail was not measured.

Repair on global routes
-----------------------

At the start of detailed routing, the flow's repair on global routes (``flow/iecc/grt_repair.tcl``) took 1,200 s::

    worst slack max -83.44      (global-route parasitics, before repair)
    worst slack min -66.54
    [INFO RSZ-0038] Inserted 208 buffers in 105 nets.
    [INFO RSZ-0032] Inserted 754 hold buffers.
    worst slack max -65.72      (after repair and the incremental reroute)
    worst slack min 4.16

The previous placement ended this repair at -149.4 ps and +3.3 ps.

Trial of a lower placement density
----------------------------------

After the tree, the cells of the sequencer's band (x = 100 to 200 um, y = 0 to 80 um) filled 55 to 68% of each
10 um bin, with the east end of the south half at 14 to 50%. A trial placed the same floorplan at a density of
0.50 instead of 0.55 (all else equal, in a scratch folder, 2 threads) and took it through the tree and global
routing. Its bins in the band came to 44 to 55% after placement (49 to 63% at 0.55). Against the flow's run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.55 (flow)
     - Density 0.50 (trial)
   * - Setup after the tree's repair
     - -64.4 ps, 72 endpoints
     - -52.8 ps, 58 endpoints
   * - Hold cells after the tree
     - 5,862
     - 6,207
   * - Congested gcells after five extra global-route iterations
     - 1
     - 11
   * - Extra iterations to no overflow
     - 6
     - 6
   * - Global-route wire length
     - 1,011,954 um
     - 1,034,043 um
   * - M2 demand
     - 338,461
     - 356,413

Spreading the band gave no easier global route. It was not taken into the flow; whether it routes faster in
detail was not measured.

Detailed routing
----------------

Detailed routing was first started with ``-droute_end_iter 1`` on the belief that this meant one iteration; the
router counts from 0, so it went on into a second iteration after the first. The first took 73 minutes on 14
threads (a placement trial shared the machine) and left 45,488 violations. The second went at half that speed,
20% done after 26 minutes, and was stopped. The route stage then ran again with ``-droute_end_iter 0``: the same
repair on global routes (the same -65.72 and +4.16 ps), the first iteration alone, fill and the routed database,
5,664 s for the stage::

    [INFO DRT-0199]   Number of violations = 45488.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    890      0    625      0     73      0     13      0
    EOL                  0   2123      0    833      0    481      0     63      0      9      0      2
    Metal Spacing      152   1159      0   3455      0   1430      0    346      0     73      0      8
    Recheck             28   4549      0   3397      0   1078      0    272      0     49      0      3
    Short                0   4708    228   1676     52   1335     80    260     15    172      3      4
    eolKeepOut           0  10332      0   2753      0   2374      0    337      0     39      0      6
    Design area 23978 um^2 62% utilization.

The router's report (``5_route_drc.rpt``, 39,647 markers; it lists at most 10,000 of one kind) binned by 20 um
shows where they lie::

    y \ x    0    20    40    60    80   100   120   140   160   180   200   220   240   260
    120     72     0     0     0     0     0     0     0     0     0     0     2   201   193
    100     92    32     0     0     0     0     0     0     0     0     0    85   324   380
     80    223   919    18   146   225   237   287   347   213   301   332   234   350   371
     60   1040   622   367   500   943   714  1500  1895  1041   553   543   370   354   218
     40   1690   966   218   500   419   827   967  1289  1407   756   266   501   283   139
     20   1249   407    13   258   152   521   601  1093  1576   668   327   348   350   234
      0    371   248   347   370   455   508   428   778  1005   515    99    86    99    69

Two places hold most of them: the sequencer's band (x = 120 to 180 um, y = 20 to 80 um, up to 1,895 in a bin), the
same column where global routing had its last overflow, and the west band behind the front-end pins (x = 0 to
20 um, y = 20 to 80 um). By layer, 19,577 are on M2, 10,941 on M3 and 5,517 on M4.

The router's rate is what keeps the top from a clean route in a session: the first iteration alone takes over an
hour, and the second runs slower. The partition, at a seventh of the cells, needed four iterations (6, 9, 5 and
3 minutes) to reach 8 violations. The next pass starts the whole route at the beginning of a session.

Fill and GDS
------------

The final stage (fill, report, GDS merge with the partition's layout) took 471 s. Its own drop analysis, on the
flow's vectorless power (37.8 mW) with its own source points rather than the bumps, read 89.1 mV worst on VDD and
55.1 mV on VSS; sign-off's analysis, with the bumps as sources, is the one that counts (below).

Sign-off on the top
-------------------

Sign-off ran on the top's final database, GDS and netlists in four parts, each with its own output folder, so that
they could run side by side (``signoff run signoff/iecc.toml --only ...``; a run with ``--only`` is no sign-off).
The source checks (lock, design, bench, coverage, mutants) are those that continuous integration runs on every
landing, and were not repeated here.

.. list-table::
   :header-rows: 1

   * - Part
     - Checks
     - Result
   * - ``--only logic,layout,levels,goals``
     - size, equivalence, crossings, placement, macros, grid, antenna, power
     - pass (each check's only failing item was the stale pending row of the previous pass)
   * -
     - structure
     - open: ``s_axil_bresp`` and ``s_axil_rresp`` constant (OKAY, as the interface states) and 11 unread inputs
       (``fe_req_addr[5:0]`` and the low AXI4-Lite address bits among them), not yet listed under ``[[allow]]``
   * -
     - rtl (2,089 s)
     - open: 6 of 741 outputs, 528 of 14,531 registers' next states and the partition input ``update_valid``
       differ from the RTL over random cycles; 860 RTL registers have no partner. Equivalence of the final and the
       synthesized netlist passes, and the bench passes on both netlists (below), so the difference lies between
       the RTL and synthesis as the check pairs them; its cause has not been found yet
   * -
     - routing (1,648 s)
     - open: 33,229 violations (3 of 42 rule items pass)
   * -
     - ir (1,390 s)
     - open: static drop 4.52% on VDD, 11.82% on VSS, 31.92% on VDD_SW (223 mV at ``u_check_cache``) against
       1.8%, fed from 9, 10 and 2 source points
   * -
     - levels
     - open: the partition has not passed a whole run
   * -
     - goals
     - error: the bench's figures come from the bench check, which this part did not run
   * - ``--only timing``
     - corners, parasitics
     - pass
   * -
     - slack (901 s)
     - open: setup -72.6 ps in ``func_on`` at SS, 128 of 31,869 endpoints (``dp_rd_tag[4]`` to
       ``u_check_sequencer.bank_read_row[2]``); hold -19.5 ps at SS, -7.9 ps at TT, -5.6 ps at FF (11 endpoints),
       all on scan-in pins; in ``scan_shift``, removal -55.2 ps from ``rst_n`` at the core reset synchronizer and
       output hold -231 ps at ``s_axil_rdata`` (38 ports)
   * -
     - electrical
     - open: 315 pins over the 320 ps slew limit at SS, worst 412 ps
   * -
     - clocks, sdc, constrained, exceptions
     - not finished when this record was written: the timing part was still running
   * - ``--only decks``
     - lvs (608 s)
     - open: 2,362 shorts, VDD to VSS among them
   * -
     - drc (3,435 s)
     - open: 1,155 violations of 16 rules (M4 bends 310, M4 spacing 582, V4 spacing 134, M5 spacing 38, the rest
       under 30 each)
   * - ``--only gatesim``
     - gatesim (1,239 s)
     - pass: the bench on the synthesized and the final netlist

Project checks on the final netlists
------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, 16 chains (``make gatesim``)
     - pass: 1,101 or 1,102 flops in chains 0 to 13, 685 in chains 14 and 15, 255 s
   * - Power-down and power-up, four-state
     - pass: 56 reads, 112 beats, 729 cycles with VDD_SW off and reads in flight, no unknown sample on the 35
       always-on outputs, reads hit again after the refill, 103 s
   * - Known outputs after reset, four-state
     - pass at both levels, 35 top outputs over 184 cycles
   * - Flat timing of both levels, flow SPEF (``make measure-flat-timing``)
     - fail: setup -156.0 ps at SS on a path into the partition's inputs, hold -19.5 ps at SS and -5.6 ps at FF,
       in ``func_on`` and ``func_off``
   * - Vt mix
     - pass: SLVT is 11.95% of 92,881 logic cells over both levels
   * - Starting utilization
     - pass: 54.02%
   * - Port-register skew
     - fail at the top: 144 of 1,767 ``clk`` port registers outside the 55.6 ps window at SS (-65.2 to +170.0 ps
       from the mean arrival of 565.5 ps); ``axi_clk`` (-7.9 to +6.1 ps) and the partition pass
   * - IR drop at 1.25 times the peak workload (``make measure-ir-drop``, on the first part's report)
     - fail: 28.7% on VDD, 141.8% on VDD_SW, 66.0% on VSS against 3%, scaled from sign-off's figures on a route
       that shorts VDD to VSS
