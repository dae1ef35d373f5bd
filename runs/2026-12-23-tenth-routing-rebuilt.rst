The tenth routing built again from an empty build folder, its router stopped after iteration 8, and signed off
==============================================================================================================

The tenth routing's detailed route (``runs/2026-12-23-tenth-routing.rst``) ended with its machine, before its
finish. This record covers the same sources (commit 6cf722f) built again from an empty build folder on a new machine:
the partition to its views and its sign-off, the top through the tree, global routing and the repair on global
routes, a detailed route that stops after the router's iteration 8, and the top's finish, sign-off and the
project's checks. It also covers two trials on the side: a reroute of only the changed nets after a repair on the
partition's routed database, and a later clock for the pending table's returned-line registers on the top's global
routes. Threads: 8 for the partition, 7 for the top's stages up to global routing, 15 for the route stage.

Why the router stops after iteration 8
--------------------------------------

The tenth routing's router took 26 to 42 minutes for each of its first three iterations and left 18 violations after
iteration 8, 13 after iteration 11 (about an hour later). A route to the router's own end, with the stages before it
and sign-off, does not fit into a working session, so ``ROUTE_END_ITER_iecc=8`` stops it there; the route keeps the
violations that the router reports after that iteration, and the routing check lists them.

Partition
---------

``make abstract-check_cache`` (8 threads): synthesis 31 s, floorplan 38 s, placement 71 s, tree 58 s, global route
138 s, route 687 s, the repair on its extracted routes with the second route 784 s, finish 37 s and the three
timing views 8 s each. ``signoff run signoff/check_cache.toml -j 6 --record``: SIGNOFF PASS, 27 checks passing. It
wrote the same 19 figures to ``runs/signoff.csv`` as the eighth routing's rebuild (no line of the file changed):
setup +0.9 ps, hold +1.2 ps, 7,248 cells at synthesis.

Top: tree, global route and repair on global routes
---------------------------------------------------

``make route-iecc PARTITION_STAGE= NUM_CORES=7 ROUTE_CORES_iecc=15 ROUTE_END_ITER_iecc=8`` (commit 6cf722f):
synthesis 123 s, floorplan and placement as before, tree 1,035 s, global route 615 s with no overflow after 17 extra
iterations. The repair on global routes read what the tenth routing's did, to the tenth of a picosecond: setup
-202.06 and hold -243.50 ps before it, 247 nets split for 422 hold endpoints, the scan-shift pass from -71.49 ps,
and setup -32.24 ps and hold -15.76 ps after the incremental global route. The stages repeat exactly on the pinned
thread counts.

Top: detailed route
-------------------

The router's violations after iterations 0 to 8 equal the tenth routing's (67,066, 18,063, 14,469, 1,822, 446, 162,
117, 57, 18); its first two iterations took 22 and 34 minutes on this machine, the whole route stage 11,269 s
(peak 41.7 GB). ``make final-iecc`` took about 4 minutes.

Top: sign-off
-------------

``signoff run signoff/iecc.toml -j 10 --record`` took 26 minutes and said SIGNOFF FAIL with 23 checks passing; LVS
failed, and routing, ir, slack, clocks and electrical are open. Against the ninth routing (route to the router's end):

.. list-table::
   :header-rows: 1

   * - Check
     - Ninth routing
     - This run (router stopped after iteration 8)
   * - routing
     - 15, M2 spacing at the keep-out
     - 16: one M2 spacing at the keep-out's west edge (x = 201.85 um), one M4 short of VSS to
       ``clknet_0_u_check_sequencer.pending.entries[3].request_clock`` (x = 141.97, y = 63.18 um), a cluster of
       M3/M4 spacing and end-of-line markers at x = 159 to 169 um, y = 30 um, and one M1 spacing in the west band
   * - lvs
     - passes
     - fails on that one short
   * - drc
     - passes on 84 windows
     - passes
   * - setup, func_on and func_off, SS
     - -97.4 ps, 174 endpoints
     - -77.4 ps, 415 endpoints: ``event_valid`` into ``reads.sch_rd_addr`` -77.4 ps, ``dp_rd_tag`` into
       ``pending.stage_line`` -77.3 ps and ``bank_read_valid`` -76.3 ps, ``query_block`` into
       ``slots.write_mask`` -73.3 ps (256 endpoints)
   * - output setup
     - -6.4 ps at ``scan_out[14]``
     - -2.2 ps at ``scan_out[14]``
   * - hold, SS / TT / FF
     - -12.2 / -10.3 / -12.8 ps
     - -54.5 / -44.8 / -40.4 ps, 8 or 9 endpoints, from ``axi_clk`` into ``clk`` (``u_csr_axil.write_data`` into
       ``u_csr_axil.base_bytes``)
   * - scan_shift
     - removal -54.8, hold -95.5, output hold -75.0 ps
     - removal passes; hold -174.1 ps at SS (46 endpoints, the same ``base_bytes`` registers), output hold
       -17.6 ps at ``s_axil_rdata`` (32 endpoints)
   * - slew, SS
     - 447 pins
     - 5 pins (worst 352.7 ps at ``_071187_/A``); capacitance passes
   * - clock slew, TT
     - 107.1 ps on 34 pins
     - 181.1 ps on 89 pins (worst ``u_request_mapper.request_id[4]/CLK``)
   * - port skew, SS
     - 231 of 1,778
     - 46 of 1,778 (worst 122.8 ps after the mean at ``writes.beats.read_index[2]``), 6 at TT, 5 at FF
   * - drop VDD / VSS / VDD_SW
     - 4.24% / 3.93% / 6.50%
     - 2.95% / 3.18% / 6.50%, as the design-time estimate of the midway straps read (2.79% / 3.16% / 6.50%)
   * - power
     - 109.4 mW
     - 109.6 mW

The hold miss between the functional clocks is new in size. The tree stage sets a hold false path between ``clk``
and ``axi_clk`` (``flow/iecc/clock.tcl``, since with both corners loaded the divided clock takes the slow corner's
latency at the fast corner too), and that exception stays in the stage's SDC, which the repair on global routes
reads. So the 23 ps of extra hold margin between the two clocks in ``flow/iecc/grt_repair.tcl`` acts on no path:
hold between them is repaired nowhere in the flow. The missing path here starts on the ``axi_clk`` data-gate branch
at 444 ps and ends on a ``clk`` register behind ``base_bytes[3].base_gate``, clocked at 571 ps through four CTS
delay buffers and a split buffer.

Top: the project's checks
-------------------------

* ``make gatesim`` and ``make gatesim-broken``: scan shift through every chain, the power-down and power-up run and
  the reset runs pass, and each broken input is caught.
* ``make measure``: Vt mix 9.46% SLVT of 98,053 logic cells and utilization 54.10% pass. Flat timing fails: setup
  -81.4 ps and hold -54.5 ps at the slow corner, hold -40.4 ps at the fast corner. Port skew fails: 45 ``clk``
  port registers of ``iecc`` outside the 55.6 ps window at SS. IR drop at 1.25 times the peak workload fails: VDD
  3.69%, VSS 4.31%, VDD_SW 8.43% against 3%. The first IR run read sign-off's report before sign-off had written
  it and failed on the missing file; it was run again once sign-off had ended.
* ``make measure-faults`` and ``make bumps-fault-iecc``: every measure and the bump list generator rejected its
  broken input (the IR-drop fault was likewise run again after sign-off).

Trial: rerouting only the changed nets after a routed repair
------------------------------------------------------------

On the partition's routed database (``5_2_route.odb``, 4 threads, a scratch copy), a hold repair with a 25 ps margin
resized or added 1,322 cells; the resizer itself takes the wires off the nets it changes (10,225 nets with wires
before it, 8,899 after), and the rest keep theirs. ``detailed_route`` then spent 16 minutes of CPU on its first
iteration and left 3,302 violations, against 23 minutes and 4,241 for the partition's whole route: it routes every
net again rather than only the 1,326 unrouted ones, as the fifth routing found. A routed repair of the top therefore
costs about a route, and stays out of the chain.

Trial: a later clock for the returned-line registers
----------------------------------------------------

On this run's global routes (a scratch copy, timing only, before the repair), the worst path into
``pending.stage_line`` read -67.4 ps; its capture clock arrives at 414.0 ps against the 495.6 ps reference of the
``dp_rd`` budget (tree stage, placement parasitics). Two ``BUFx4`` after ``pending.stage_gate``, as the repair on
global routes already does for the bank read registers, moved it to -23.7 ps, and moved the registers' own worst
path in cycle 1 (into the partition's ``fill_valid`` through the fill-conflict compare) from +40.2 to -8.4 ps, with
a scan-input hold miss of -43.0 ps for the hold repair to take. Not yet part of the flow.

Next
----

* Hold between ``clk`` and ``axi_clk``: lift the tree's false path for the repair on global routes in a session with
  the fast corner alone, or give the ``base_bytes`` registers' data their own hold cells there; the sign-off miss is
  -54.5 ps.
* Port skew and clock slew: 46 port registers late by up to 122.8 ps and 89 clock pins over 60 ps at TT.
* The later clock for ``stage_line`` above, judged again after the repair on global routes.
* A route to the router's end (about an hour more than iteration 8) to clear the short, when the session allows.
