Fourteenth routing: the frozen outline, clock gates held for the tree
=====================================================================

Both levels are drawn at the outlines fixed at RTL freeze, and the top is taken from its floorplan through the tree,
global routing, the repair on global routes, detailed routing (stopped after router iteration 6), fill, GDS and a
whole sign-off run, with the changes of commits e819ad3, 727c3f6 and 05af678. The layout is that of commit 05af678.
Threads: 8 for the partition, 7 for the top's stages before the route, 15 for its detailed route.

The changes
-----------

* Both floorplans draw the die at its frozen size (``flow/iecc/floorplan.tcl``: 279.18 x 140.67 um;
  ``flow/check_cache/floorplan.tcl``: 195.858 x 50.76 um) instead of sizing it from the synthesized cell area, and
  both limits files hold the outline as a goal on ``die_area_um2``. On the thirteenth routing's layout sign-off's
  goals check fails with it: ``die_area_um2/max`` 39,424 against at most 39,272 (a run of ``placement`` and
  ``goals`` alone, in a folder of its own).
* The clock gates are held in place while the tree is built. A session that ran the stage's own steps up to
  ``clock_tree_synthesis`` on this placement, and read the gates' places after it, found the tree builder moving
  them: the middle half of the reorder buffer's 64 entry gates went from x = 14.4 to 27.2 um, y = 36.7 to 52.4 um to
  x = 12.8 to 16.5 um, y = 62.5 to 67.0 um, and that of the slot table's 64 gates from x = 105.0 to 117.3 um,
  y = 42.7 to 54.3 um to x = 154.6 to 160.7 um, y = 25.8 to 36.0 um. Those are the thirteenth routing's two
  congested spots: on its final layout the 10 x 10 um square at the west edge holds 43 of the entry gates and 64
  ``BUFx8`` clock buffers at 80% cell density, and the spot by the slot table 58 gates and 86 ``BUFx8``. With every
  clock gate marked FIRM for the tree builder (``flow/iecc/clock_pins.tcl``, released again at the start of
  ``flow/iecc/clock.tcl``), the same session kept the gates where placement put them, with the same 2,325 tree
  buffers.
* The core reset synchronizer keeps its own leaf: the tree stage no longer clocks it about 110 ps early. That advance
  had served removal at the synchronizer in scan shift; ``constraints/iecc_scan_shift.sdc`` now sets the resets
  false for hold, as the functional modes do, since ``test_mode`` holds every synchronized reset released in shift,
  and bounds them by one shift period (sign-off's ``constrained`` check asks for a bound on an asynchronous port
  whose hold is cut; it failed without one in a continuous-integration run of e819ad3 and passes with it).
* The hold passes of the tree stage and of the repair on global routes keep the nets between the synchronizer's
  ``test_release`` gate and the eight gated handshake ports dont_touch (``flow/lib/reset.tcl``: 12 nets on the
  thirteenth routing's repaired database, among them the net of its 95.6 ps hold cell; 11 here).
* The repair on global routes pads hold from ``clk`` into ``axi_clk`` (the ``s_axil_rdata`` D pins) at the slow
  corner alone.

Partition
---------

``make abstract-check_cache`` (commit e819ad3's floorplan) took floorplan 46 s, placement 79 s, tree 67 s, global
route 158 s, route 755 s, routed repair 854 s, finish 47 s and 25 s for its three views. The drawn die is the one
that its floorplan sized before, so the layout repeats: its LEF and its slow, typical and fast Liberty views are
byte for byte those of the earlier rebuild, and the top's stages accept them unchanged. ``signoff run
signoff/check_cache.toml -j 8 --record``: **SIGNOFF PASS**, 28 checks passing, the outline goal among them (die
9,941.8 um2), setup +0.9 ps and hold +1.2 ps.

Top: floorplan to global route
------------------------------

``make grt-repair-iecc PARTITION_STAGE= NUM_CORES=7`` on commit e819ad3 (synthesis kept):

* floorplan 90 s: die 279.18 x 140.67 um, core 277.02 x 138.51 um, starting utilization 54.3% (the thirteenth
  routing's sizing gave 54.0% on a die one row taller and ten sites wider);
* global placement 191 s, detailed placement 109 s;
* tree stage 3,960 s (the twelfth routing's tree 2,065 s). 232 clock gates held. The tree builder made 2,325
  buffers. The mean ``clk`` register arrival at SS is 605.9 ps, against 493.8 ps on the tree that let the gates move.
  The port registers' balancing left 414 of 1,823 outside its 30 ps window, worst 81.5 ps from the mean; the
  thirteenth routing's tree left 154 outside it, worst 55.7 ps. Setup repair after 800 moves: -33.9 ps on 17
  endpoints (placement estimates; worst ``reads.pick_gate`` ENA). Hold repair at 5 ps: 8,921 endpoints, 6,472 hold
  cells in 1,607 s (5,145 on the twelfth routing's tree), area +4.0%, one endpoint left at -254.5 ps (the scan input
  of ``u_csr_axil.base_bytes[3].value[6]``, on the divider's dont_touch net, which the repair on global routes pads);
* global routing 641 s: no overflow after ten extra iterations, 1,036,565 um of wire (1,018,488 um on the repaired
  RTL's first global route).

Repair on global routes
-----------------------

On the global routes before the repair: setup -126.0 ps, hold -260.9 ps. Slew repair: 424 slew and one capacitance
violation, 717 buffers. Setup repair at its 40 ps margin: 315 endpoints, from -126.0 to **-5.0 ps** (the thirteenth
routing: -89.0 to -23.0 ps), worst ``reads.pick_gate`` ENA. 221 nets split for 414 hold endpoints; the scan input of
``base_bytes[3].value[6]`` padded with five cells to +22.2 ps. The hold pass at 15 ps: 4,948 endpoints, 2,111 s,
ended at -22.3 ps on ``pending.stage_line[22]`` D (RSZ-0064), area +2.0%.

Three runs of this stage repeat every figure above. They differ in the pass that pads hold from ``clk`` into
``axi_clk``, and in what followed it:

* commit e819ad3 padded each endpoint with one ``HB4xp67`` for each 55 ps it lacked: 18 endpoints, 18 cells, and
  the worst, ``s_axil_rdata[14]``, then read only +0.2 ps at the slow corner. The run was stopped during its
  incremental global route.
* commit 727c3f6 adds a cell a round until each endpoint reads 30 ps at the slow corner. Its second round found no
  endpoint, with ``s_axil_rdata[14]`` still at +0.2 ps: ``find_timing_paths`` takes its slack bound in the SDC's unit,
  ps, so ``30e-12`` asked for failing endpoints only. The same mistake stood in the scan-shift pass, whose bound of
  ``40e-12`` had kept out only the failing endpoints, not a 40 ps margin (13 here, 21 on the thirteenth routing).
  This run ended (3,317 s). Its scan-shift pass added 243 cells at 96 endpoints, 138 of them on failing setup
  paths, which were taken out again (setup from -237.6 back to -18.1 ps). After legalization and the incremental
  global route: setup **-36.1 ps** (``pending.stage_line[19]`` D; ``bank_read_valid`` -31.5 ps), hold -19.6 ps, and the
  reset assertion from ``rst_n`` **+34.4 ps** at ``sch_wr_valid`` (+57.6 ps at ``dp_wd_valid``), where the
  thirteenth routing's repaired database read -62.9 ps.
* commit 05af678 gives both bounds in ps (30.0, and 0.0 for the scan-shift pass, which keeps its effect) and writes
  the database that the detailed route starts from.

The stage on commit 05af678 took 3,131 s and wrote ``5_1_grt_repair.odb``. Up to the ``axi_clk`` pass every figure
repeats the runs before (its hold pass 1,892 s). The pass found 30 endpoints within 30 ps at the slow corner and gave
each one ``HB4xp67``; its second round found none, and the three worst read +33.7, +34.9 and +55.0 ps at the slow
corner (``s_axil_rdata[4]``, ``[0]``, ``[20]``). At the fast corner the same paths read about -180 ps, the false
miss of the mixed corners described in ``flow/iecc/grt_repair.tcl``, which sign-off, one corner at a time, does not
see; whether the fast corner holds is for sign-off to read. Then, as in the run of 727c3f6: 13 failing endpoints kept
out of the scan-shift pass, 96 endpoints padded with 242 cells, 138 of them taken out again, and after legalization
and the incremental global route:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, global routes
     - Thirteenth routing's repaired database
     - This run
   * - Setup
     - -56.9 ps (``bank_read_valid`` from ``dp_rd_tag``)
     - -36.1 ps (``pending.stage_line[19]`` D; ``bank_read_valid`` -31.5 ps)
   * - Reset assertion, ``rst_n`` to ``sch_wr_valid``
     - -62.9 ps, through a 95.6 ps hold cell
     - +34.7 ps, no hold cell on the path (``dp_wd_valid`` +57.6 ps, ``sch_rd_valid`` +83.6 ps)
   * - Hold
     - -4.6 ps
     - -19.6 ps (its endpoint was not read)

Detailed route
--------------

``make route-iecc PARTITION_STAGE= NUM_CORES=7 ROUTE_CORES_iecc=15 ROUTE_END_ITER_iecc=6`` (commit 05af678; every
stage before it kept, inputs unchanged) routed from the repaired database in 13,813 s, the router 3 h 47 min (peak
40.9 GB). It was bounded to iteration 6 so that finish and sign-off fit into the session. Against the thirteenth
routing's router (``ROUTE_END_ITER_iecc=7``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations, this run
     - 71,063
     - 18,998
     - 15,588
     - 2,278
     - 1,047
     - 676
     - 566
   * - Minutes, this run
     - 33
     - 47
     - 48
     - 37
     - 25
     - 20
     - 17
   * - Violations, thirteenth routing
     - 69,629
     - 18,731
     - 15,018
     - 2,982
     - 1,682
     - 1,175
     - 951

The route keeps the 566 (``5_route_drc.rpt``): 195 metal spacing, 174 end-of-line keep-out, 107 shorts, 46
end-of-line spacing, 35 cut spacing, 8 rechecks and one cut short. 882,005 um of wire and 1,177,189 vias; the
antenna check found no violation. ``make final-iecc`` took 262 s.

Where the violations lie. Of the router's 566, 547 fall in the 30 x 20 um around x = 150 to 170 um, y = 20 to
40 um, and 10 at the west edge near x = 10 to 20, y = 70 to 80 um. The west spot of the thirteenth routing, where the
tree builder had gathered the reorder buffer's entry gates, is nearly clear. The spot by the slot table is not. A
session that read this run's ``5_route.odb`` found there, in x = 150 to 166 um, y = 20 to 40 um, 1,284 cells at 63%
cell density, 59 of them the root buffers (``clkbuf_0_``) of the slot clocks and 84 ``BUFx8``. Each slot's gate stands
where placement put it, at x = 105 to 122 um (held), and drives one root buffer; the root buffer stands among the
slot registers that it drives through four ``BUFx8`` or ``BUFx12f`` (x = 138 to 184 um, y = 9 to 60 um for the eight
slots read), 30 to 50 um east of its gate. The registers of all 64 slots share that region, so their roots share
one spot. Holding the gates moved the gates' crowd off that spot but left the roots' crowd on it.

.. image:: ../doc/images/iecc_routed.png
   :alt: The fourteenth routing's final layout

Sign-off
--------

``signoff run signoff/iecc.toml -j 10 --record --out build/signoff/iecc`` on this layout took 1,642 s and said
**SIGNOFF FAIL**: 21 checks passed; routing, drc and goals failed, each on pending rows under which nothing fails
any more and on a rule with no row (below); ir, lvs, slack, clocks and electrical are open under their rows. The
outline's goal passes (``die_area_um2`` 39,272.3).

.. list-table::
   :header-rows: 1

   * - Item
     - Thirteenth routing (67b2001)
     - This run (05af678)
   * - Setup, SS
     - -78.9 ps, 205 endpoints (``dp_rd_tag[4]`` into ``bank_read_valid``)
     - -83.2 ps, 301 endpoints (``dp_rd_tag[2]`` into ``pending.stage_line[19]`` D, through a 77.6 ps hold cell)
   * - Output setup, SS
     - -92.8 ps, the reset assertion at ``sch_wr_valid``
     - -8.3 ps in func_on (``u_check_cache/scan_out[0]`` to ``scan_out[14]``); the reset assertion -3.1 ps at
       ``sch_wr_valid``
   * - Hold, functional modes
     - -20.7 ps at SS, -15.5 at TT, -16.8 at FF (``s_axil_rdata`` from ``clk``)
     - SS passes; -12.3 ps at TT (23 endpoints) and -22.0 ps at FF (33), the ``pending.stage_line`` D pins;
       ``s_axil_rdata`` passes at every corner (worst +8.1 ps at FF, +20.7 ps at SS)
   * - Hold, scan shift
     - -4.1 ps at TT, -12.1 ps at FF
     - -12.3 ps at TT, -22.0 ps at FF, at the same ``stage_line`` D pins as in the functional modes
   * - Port skew, ``clk``
     - 34 registers at SS (worst 108.8 ps), 12 at TT, 12 at FF
     - 291 registers at SS (worst ``writes.beats.read_index[0]``, 152.0 ps after the mean), 31 at TT, 6 at FF
   * - Clock slew, TT
     - 80.3 ps on 38 pins
     - 127.4 ps on 32 pins (worst ``bank_read_valid`` CLK)
   * - Slew and capacitance pins
     - one each
     - 12 slew pins at SS (worst 401.9 ps), one capacitance pin (24.1 fF)
   * - Routing: shorts, rule markers
     - 131, 593
     - 103, 442 (435 at the slot table's spot)
   * - LVS shorts
     - 72
     - 57
   * - Kit's DRC deck
     - 40 markers, six rules
     - 15 markers, five rules (V6.S.1-2-3 new), all at x = 154 to 160 um, y = 26 to 29 um
   * - Static drop, VDD / VSS / VDD_SW
     - 2.95%, 3.08%, 6.49%
     - 2.96%, 3.18%, 6.49%
   * - Die
     - 279.72 x 140.94 um, 39,424 um2
     - 279.18 x 140.67 um, 39,272 um2, goal met

The port-skew figure is the price of holding the gates, which the tree stage's balancing had already shown (414
registers outside its 30 ps window): at SS the late registers are the sequencer's write-beat and read registers.
Hold at the ``stage_line`` D pins is the endpoint at which the hold pass on global routes stopped (-22.3 ps,
RSZ-0064); functional setup fails through the same pins, so the shift pass keeps off them.

``signoff/pending`` is keyed again to the items that fail here: rows under which nothing failed are removed (the
four ``Cut_Short`` rows on V2, V3, V5 and V6, M6 end-of-line spacing, M6 metal spacing, M6 and M7 shorts, the M6.S.2
and V5.S.1-2-3 deck rules, and the die area goal), rows are added for ``Cut_Short`` on V4 and the deck's V6.S.1-2-3,
the functional hold row is keyed to TT and FF, and every figure is this run's. With the re-keyed file, ``signoff run --only
routing,drc,lvs,slack,clocks,electrical,ir`` on the same layout (its own ``--out``) finds every failing item under a
row and no row without a failing item: each of those groups is open, none fails. ``--only placement,bench,goals``
passes all three, the outline goal among them. A whole run would so end **SIGNOFF OPEN**, not PASS.

Project checks
--------------

``make gatesim`` passes on both final netlists (scan shift through all 16 chains, the power-down and power-up run,
the reset run); ``make gatesim-broken`` and ``make bumps-fault-iecc`` reject their broken inputs.

The project's measures (``make measure-flat-timing``, ``measure-reset-timing``, ``measure-port-skew``,
``measure-ir-drop``, ``measure-vt-mix`` and ``measure-utilization``, the same commit):

* flat timing of both levels with the flow's SPEF: setup -90.3 ps at slow (``pending.stage_line[19]`` D), hold +3.7 ps
  at slow and -22.0 ps at fast, in func_on and func_off; through the partition in func_on, -13.5 ps into it (at
  ``fill_unit.lower_gate``) and -31.4 ps out of it to ``scan_out[14]``, where sign-off on the partition's Liberty
  views reads -8.3 ps;
* reset assertion: ``rst_n`` -3.1 ps at ``sch_wr_valid`` in func_on and func_off, through the port's ``BUFx2`` output
  buffer (122.8 ps), with no hold cell on the path; ``s_axil_aresetn`` +854.3 ps;
  in ``scan_shift`` and in ``flow`` the session listed its endpoints past the synchronizers (9 and 995) and then
  ran 29 and 30 minutes without output; each was stopped, and the measure reported the mode as failed (exit 143).
  The scan-shift mode had not ended on the thirteenth routing either, and that run did not reach the flow mode;
* port skew: 290 ``clk`` port registers of ``iecc`` outside the 55.6 ps window at slow (worst
  ``writes.beats.read_index[0]``, 152.0 ps after the mean of 553.5 ps) and 6 at fast (117.5 ps); ``axi_clk`` and
  the partition pass;
* IR drop at 1.25 times the peak workload: VDD 3.701%, VDD_SW 8.419% and VSS 4.305% against 3%;
* Vt mix: 101,810 logic cells over both levels (92,406 at the top), 9.36% SLVT;
* starting utilization 54.27% (target 54%).

Each miss is a row of ``signoff/pending``.

