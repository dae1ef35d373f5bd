Runs
====

Each row is one flow run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with the
flow's constraints, ideal clocks and placement parasitics unless the stage says otherwise, so it is a guide and not
sign-off. Figures that depend on the SRAM macros rest on their typical-only views and are estimates. A record of
each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Core area (um2)
   * - `sizing <2026-12-20-sizing.rst>`_
     - 69dbe1f
     - iecc
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 69,380
     - n/a
   * - `first placement <2026-12-20-first-placement.rst>`_
     - 4ca7521
     - check_cache
     - detailed placement
     - -47
     - n/a
     - -17
     - not routed
     - not routed
     - 7,780
     - 9,723 (die)
   * - `first placement <2026-12-20-first-placement.rst>`_
     - 4ca7521
     - iecc
     - detailed placement
     - -608
     - -121.7
     - -14.5
     - not routed
     - not routed
     - 72,761
     - 38,071
   * - `second placement <2026-12-20-second-placement.rst>`_
     - a0e586b
     - check_cache
     - detailed placement
     - -46.9
     - -0.44
     - -16.8
     - not routed
     - not routed
     - 7,780
     - 9,723 (die)
   * - `second placement <2026-12-20-second-placement.rst>`_
     - a9b3b12
     - iecc
     - placement and repair
     - -51.1
     - -0.08
     - 0.0
     - not routed
     - not routed
     - 71,824
     - 37,923
   * - `partition routing <2026-12-20-partition-routing.rst>`_
     - f7f1326
     - check_cache
     - GDS, whole sign-off run
     - -12.1 (extracted)
     - -0.04
     - -18.3 (extracted)
     - 0
     - 0 (router), DRC and LVS pass
     - 9,720 and 1,758 taps
     - 9,942 (die)
   * - `first routing <2026-12-20-first-routing.rst>`_
     - c34529f
     - iecc
     - global routing (overflow)
     - -99.1 (after the tree, estimate)
     - -15.96
     - -145 (after the tree, estimate)
     - 7,230 after 5 extra iterations
     - not routed
     - 82,368 after the tree
     - 38,370 (core)
   * - `first routing <2026-12-20-first-routing.rst>`_, density 0.55
     - 12cd9c0
     - iecc
     - global routing (overflow)
     - -148.2 (after the tree, estimate)
     - -17.04
     - -234.3 (after the tree, estimate)
     - 4,517 after 5 extra iterations
     - not routed
     - not counted
     - 38,370 (core)
   * - `second routing <2026-12-20-second-routing.rst>`_
     - 54e2721
     - iecc
     - detailed routing, stopped in the second iteration
     - -101.4 (global routes, estimate); -149.4 after the incremental reroute
     - -14.96
     - +5.0 (global routes, estimate)
     - 0 after 11 extra iterations
     - 46,672 (router, after its first iteration)
     - 83,553 placed, with taps
     - 38,370 (core)
   * - `third routing <2026-12-20-third-routing.rst>`_
     - 2eb4379
     - iecc
     - GDS and sign-off, on a detailed route stopped after the router's first iteration
     - -72.6 (sign-off, func_on, SS)
     - -3.05
     - -19.5 at SS, -5.6 at FF (sign-off)
     - 0 after 6 extra iterations
     - 45,488 (router, after its first iteration); 33,229 in sign-off
     - 83,161 placed, with taps, before fill
     - 38,370 (core)
   * - `fourth routing <2026-12-21-fourth-routing.rst>`_
     - 86c3ff6
     - iecc
     - detailed routing to the router's end, running when this record was written; whole sign-off run on the third
       routing's layout
     - -68.7 (global routes, estimate, after their repair); -72.6 (sign-off on the third routing's layout)
     - -3.05 (sign-off, third routing's layout)
     - -2.2 (global routes, estimate, after their repair)
     - 0 after 14 extra iterations
     - 35,693, 5,969 and 4,499 (router, after its first three iterations)
     - 83,161 placed, with taps, before fill (third routing's placement)
     - 38,370 (core)
   * - `fifth routing <2026-12-21-fifth-routing.rst>`_
     - 90c1fbe
     - check_cache
     - GDS and sign-off, after the routed repair and a second whole route
     - -13.1 (sign-off, func_on, SS); -22.7 output setup
     - -0.07 (sign-off)
     - +2.8 (sign-off)
     - 0
     - 0 (router); DRC and LVS pass
     - 7,248 at synthesis
     - 9,942 (die)
   * - `fifth routing <2026-12-21-fifth-routing.rst>`_
     - 90c1fbe
     - iecc
     - repair on global routes, stopped by a legalization failure (DPL-0036, 17 cells)
     - -31.3 (after the tree, estimate); -455.6 on global routes before their setup repair
     - n/a
     - +5.0 (after the tree, estimate)
     - 0 after 26 extra iterations
     - not routed
     - 72,231 placed, before the tree
     - 38,370 (core)
   * - `sixth routing <2026-12-21-sixth-routing.rst>`_
     - a229471
     - check_cache
     - GDS and whole sign-off run, SIGNOFF PASS, after the routed repair along the stored global routes
     - +0.9 (sign-off, func_on, SS)
     - 0.0 (sign-off)
     - +1.2 at FF (sign-off)
     - 0
     - 0 (router); DRC and LVS pass
     - 7,248 at synthesis
     - 9,942 (die)
   * - `sixth routing <2026-12-21-sixth-routing.rst>`_
     - f42046e
     - iecc
     - repair on global routes; its incremental global route stopped (GRT-0228), and a full global route after it
       was tried in a scratch folder
     - -41.8 (after the tree, estimate); -51.0 on global routes before their repair, -32.1 after it
     - n/a
     - -38.4 on global routes before their repair, -6.3 after it
     - 0 after 9 extra iterations
     - not routed
     - 72,466 placed, before the tree
     - 38,370 (core)
   * - `seventh routing <2026-12-22-seventh-routing.rst>`_
     - b81b236
     - iecc
     - detailed route to the router's end, stopped at the start of its second iteration
     - -40.2 (after the tree, estimate); -65.4 on global routes before their repair, -24.4 after it
     - n/a
     - -52.2 on global routes before their repair, -48.2 after it (no hold cell added, RSZ-0064)
     - 0 after 11 extra iterations
     - 53,605 after the router's first iteration
     - 72,464 placed, before the tree
     - 38,370 (core)
   * - `seventh routing <2026-12-22-seventh-routing.rst>`_
     - 42c3932
     - iecc
     - route of one router iteration, fill, GDS and whole sign-off run (SIGNOFF FAIL, 20 checks passing)
     - -60.5 (sign-off, func_on, SS); -43.7 on global routes after their repair
     - -4.69 (sign-off, 211 endpoints)
     - -414.0 at SS and -208.9 at FF (sign-off, clk into axi_clk); -1.0 on global routes after their repair
     - 0 after 11 extra iterations
     - 53,227 (router, one iteration); 47,261 in sign-off's routing check, 1,969 in the deck on 84 windows
     - 92,877 logic cells over both levels
     - 38,370 (core)
   * - `eighth routing <2026-12-22-eighth-routing.rst>`_
     - 8c3a17e
     - check_cache
     - rebuilt from an empty build folder on a new machine: GDS, views and whole sign-off run, SIGNOFF PASS
     - +0.9 (sign-off, func_on, SS)
     - 0.0 (sign-off)
     - +1.2 at FF (sign-off)
     - 0
     - 0 (router); DRC and LVS pass
     - 7,248 at synthesis
     - 9,942 (die)
   * - `eighth routing <2026-12-22-eighth-routing.rst>`_
     - 7d4acca
     - iecc
     - route of one router iteration, fill, GDS and whole sign-off run (SIGNOFF OPEN, 22 checks passing, the rest
       pending)
     - -95.6 (sign-off, func_on, SS); -68.5 on global routes after their repair
     - -5.39 (sign-off, 167 endpoints)
     - -10.3 at SS and -10.2 at FF (sign-off, clk into axi_clk); +1.2 on global routes after their repair
     - 0 after 9 extra iterations
     - 52,945 (router, one iteration); 47,589 in sign-off's routing check, 1,972 in the deck on 84 windows
     - 92,738 logic cells over both levels
     - 38,370 (core)
   * - `eighth routing <2026-12-22-eighth-routing.rst>`_
     - 7d4acca
     - iecc
     - detailed route to the router's end, stopped at the start of its third iteration
     - n/a
     - n/a
     - n/a
     - 0 after 9 extra iterations
     - 12,712 after the router's second iteration
     - n/a
     - 38,370 (core)
   * - `eighth routing <2026-12-22-eighth-routing.rst>`_ (trial)
     - 649a405, with M5 straps every 5.4 um
     - iecc
     - route of one router iteration, not finished
     - -18.6 (after the tree, estimate); -44.5 on global routes after their repair
     - n/a
     - +4.5 on global routes after their repair
     - 0 after 9 extra iterations
     - 45,816 (router, one iteration)
     - n/a
     - 38,370 (core)
   * - `ninth routing <2026-12-22-ninth-routing.rst>`_
     - 90ac8fd
     - iecc
     - detailed route to the router's end (64 iterations), fill, GDS and whole sign-off run (LVS and DRC pass;
       slack, clocks, slew, drop and routing pending)
     - -97.4 (sign-off, func_on, SS)
     - -6.00 (sign-off, 174 endpoints)
     - -12.2 at SS and -12.8 at FF (sign-off)
     - 0 after 9 extra iterations
     - 15 (router and sign-off's routing check, all at the keep-out's obstruction); the kit's deck passes on 84
       windows
     - 92,738 logic cells over both levels
     - 38,370 (core)
   * - `tenth routing <2026-12-23-tenth-routing.rst>`_ (trial B)
     - 48df494, with a region for the pending table's registers (not kept)
     - iecc
     - tree
     - -134.5 (after the tree, estimate)
     - n/a
     - n/a
     - not routed
     - not routed
     - n/a
     - 38,370 (core)
   * - `tenth routing <2026-12-23-tenth-routing.rst>`_
     - c39da87
     - iecc
     - detailed route, read during router iteration 12; ended with its machine before its finish
     - -23.1 (after the tree, estimate); -32.2 on global routes after their repair
     - n/a
     - -15.8 on global routes after their repair, with the shift budgets in the session
     - 0 after 17 extra iterations
     - 13 after router iteration 11
     - 88,649 cells at the top after the repair on global routes
     - 38,370 (core)
   * - `tenth routing rebuilt <2026-12-23-tenth-routing-rebuilt.rst>`_
     - 6cf722f
     - check_cache
     - sign-off (SIGNOFF PASS, 27 checks), from an empty build folder
     - +0.9 (sign-off)
     - n/a
     - +1.2 (sign-off)
     - n/a
     - 0
     - 7,248 at synthesis
     - 9,414 (core)
   * - `tenth routing rebuilt <2026-12-23-tenth-routing-rebuilt.rst>`_
     - 6cf722f
     - iecc
     - sign-off on a route stopped after router iteration 8 (SIGNOFF FAIL, 23 checks passing; LVS fails on one short)
     - -77.4 (sign-off, 415 endpoints)
     - -11.88 (sign-off)
     - -54.5 at SS from axi_clk into clk (sign-off)
     - 0 after 17 extra iterations
     - 16 (sign-off's routing check); the kit's deck passes
     - 98,053 logic cells over both levels; 88,649 placed at the top
     - 38,370 (core)
   * - `eleventh routing <2026-12-23-eleventh-routing.rst>`_
     - 426c9b6
     - iecc
     - sign-off on a route stopped after router iteration 8 (SIGNOFF FAIL, 22 checks passing; hold passes in every
       mode; LVS fails on three shorts)
     - -59.6 (sign-off, 349 endpoints)
     - -4.89 (sign-off)
     - +0.4 at FF (sign-off)
     - 0 (global routes of the tenth routing rebuilt)
     - 21 (sign-off's routing check); one V4 marker in the kit's deck
     - 98,247 logic cells over both levels; 88,843 placed at the top
     - 38,370 (core)
   * - `repaired RTL through global routing <2026-12-24-repaired-rtl-global-route.rst>`_
     - 833ffa1
     - check_cache
     - sign-off (SIGNOFF PASS, 27 checks), from an empty build folder on a new machine
     - +0.9 (sign-off)
     - n/a
     - +1.2 (sign-off)
     - n/a
     - 0
     - 7,248 at synthesis
     - 9,414 (core)
   * - `repaired RTL through global routing <2026-12-24-repaired-rtl-global-route.rst>`_
     - a868c3b
     - iecc
     - global route, the eleventh routing's RTL with the tree-stage balancing of f725e56
     - not read
     - n/a
     - n/a
     - 0
     - not routed
     - not counted
     - 38,370 (core)
   * - `repaired RTL through global routing <2026-12-24-repaired-rtl-global-route.rst>`_
     - dd5c763
     - iecc
     - global route of the repaired RTL
     - -47.3 on global routes before their repair
     - -1.31 on global routes before their repair
     - -233.0 on global routes before their repair
     - 0
     - not routed
     - 68,609 at synthesis
     - 38,520 (core)
   * - `twelfth routing <2026-12-24-twelfth-routing.rst>`_
     - 6a58502
     - iecc
     - repair on global routes of the repaired RTL's new tree, detailed route stopped in its first iteration
     - -235.0 after the repair's incremental global route (-120.2 before the repair)
     - n/a
     - +6.2 after the repair (-233.3 before it)
     - 0
     - not routed
     - 68,609 at synthesis
     - 38,520 (core)
   * - `twelfth routing <2026-12-24-twelfth-routing.rst>`_
     - 990f0e7
     - iecc
     - the same repair with setup-critical endpoints kept out of its shift pass, stopped again
     - -235.0 after the repair's incremental global route
     - n/a
     - +6.2 after the repair
     - 0
     - not routed
     - 68,609 at synthesis
     - 38,520 (core)
   * - `thirteenth routing <2026-12-24-thirteenth-routing.rst>`_
     - 17ed214
     - iecc
     - repair on global routes as a stage, its scan-shift cells taken off failing setup paths
     - -56.9 after the repair's incremental global route (-62.9 with the reset assertion to ``sch_wr_valid``)
     - -0.27 (probe)
     - -4.6 after the repair
     - 0
     - not routed
     - 68,609 at synthesis
     - 38,520 (core)
   * - `thirteenth routing <2026-12-24-thirteenth-routing.rst>`_
     - 67b2001
     - iecc
     - detailed route stopped after iteration 7, finish and whole sign-off (SIGNOFF FAIL, 22 checks passing)
     - -78.9 at sign-off, SS (-92.8 with the reset assertion)
     - -3.47 (205 endpoints)
     - -20.7 at SS, -16.8 at FF
     - 0
     - 780 router violations; 131 shorts and 593 markers in sign-off's check
     - 70,405 (sign-off's count over both levels)
     - 38,520 (core)
   * - `fourteenth routing <2026-12-24-fourteenth-routing.rst>`_
     - e819ad3
     - check_cache
     - sign-off (SIGNOFF PASS, 28 checks, the frozen outline among them)
     - +0.9 (sign-off)
     - n/a
     - +1.2 (sign-off)
     - 0
     - routing, DRC and LVS pass in sign-off
     - 7,248 at synthesis
     - 9,414 (core)
   * - `fourteenth routing <2026-12-24-fourteenth-routing.rst>`_
     - 05af678
     - iecc
     - repair on global routes at the frozen outline, clock gates held for the tree
     - -36.1 after the repair's incremental global route (reset assertion +34.7)
     - not read
     - -19.6 after the repair
     - 0
     - not routed
     - 68,609 at synthesis
     - 38,370 (core)
   * - `fourteenth routing <2026-12-24-fourteenth-routing.rst>`_
     - 05af678
     - iecc
     - detailed route stopped after iteration 6, finish and whole sign-off at the frozen outline (SIGNOFF FAIL, 21
       checks passing, the outline goal met)
     - -83.2 at sign-off, SS (output setup -8.3, the reset assertion -3.1)
     - -5.29 (301 endpoints)
     - SS passes; -12.3 at TT, -22.0 at FF
     - 0
     - 566 router violations; 103 shorts and 442 markers in sign-off's check
     - 92,406 logic cells at the top (``make measure-vt-mix``)
     - 38,370 (core)
