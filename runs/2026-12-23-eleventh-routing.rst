The eleventh routing: hold between the clocks and in shift repaired on global routes, a later staging clock, setup to a margin
==============================================================================================================================

The eleventh routing reruns only the top's route stage from the tenth routing's global routes (rebuilt,
``runs/2026-12-23-tenth-routing-rebuilt.rst``), with a changed repair on global routes (``flow/iecc/grt_repair.tcl``,
commit 426c9b6), then the finish, sign-off and the project's checks. The partition and the top's stages up to global
routing were kept from that run (their inputs were unchanged). Threads: 15 for the route stage, 7 elsewhere. It also
records three probes of the tenth routing's layout and a trial of tree-stage changes for the next routing.

What changed in the repair on global routes
-------------------------------------------

Each change answers a sign-off finding of the tenth routing.

* Hold from ``axi_clk`` into ``clk``. The tree stage sets hold false paths both ways between the two clocks
  (``flow/iecc/clock.tcl``), because with the slow and fast corners loaded together the divided clock takes the
  slow corner's latency up to its divider at the fast corner too. For a capture on ``axi_clk`` that makes the flow
  see false misses (457 ps on every register read, in the tree stage); for a launch on ``axi_clk`` it only makes
  the fast corner optimistic, and the slow corner's figures are right. The exception stayed in the stage
  constraints, so no repair saw these paths, and sign-off read -54.5 ps at SS and -40.4 ps at FF into
  ``u_csr_axil.base_bytes``. The repair now lifts the exception from ``axi_clk`` into ``clk`` before its hold pass
  (the other direction stays false). Timed on the tenth routing's global routes (a scratch copy, before repair),
  the lifted paths read -169.5 ps at the slow corner and -34.5 ps at the fast one.
* Hold in scan shift on gated registers. The shift pass held ``scan_en`` at 1 by case analysis. That holds every
  clock gate's SE at 1, and OpenSTA then passes no clock edge through an ICG, so every register behind a gate went
  untimed in that pass. Sign-off times them, and its -174.1 ps in ``scan_shift`` came from the AXI4-Lite registers
  (clocked about 110 ps earlier in shift, since the test input skips the divider) into the D pins of the gated
  ``base_bytes`` registers. The pass now leaves ``scan_en`` free, which also times the capture cycles under
  ``test_mode``. On the same scratch copy the worst shift hold read -86.6 ps with ``scan_en`` held and -243.5 ps
  free, the ``base_bytes`` D pins at -162.2 ps.
* A later clock for the pending table's staging registers: two ``BUFx4`` after ``pending.stage_gate``, as for
  the bank read registers (the tenth routing's timing-only trial on global routes took the worst path into
  ``stage_line`` from -67.4 to -23.7 ps).
* Setup repaired with a 40 ps margin on every failing endpoint (``SETUP_SLACK_MARGIN`` 40 and ``TNS_END_PERCENT``
  100 for this pass only), since the tenth routing's repair ended at -5.9 ps on the worst tenth of its endpoints and
  sign-off read -77.4 ps after the routes.

Route stage
-----------

``make route-iecc PARTITION_STAGE= NUM_CORES=7 ROUTE_CORES_iecc=15 ROUTE_END_ITER_iecc=8`` (commit 426c9b6) reran
the route stage alone and took 14,446 s (peak 44.6 GB): the repair on global routes 2,271 s, the detailed router
3 h 19 min.

.. list-table::
   :header-rows: 1

   * - Repair on global routes
     - Tenth routing
     - This run
   * - before it, setup / hold
     - -202.06 / -243.50 ps
     - the same
   * - setup repair
     - 72 endpoints found, 7 repaired (10%), ended at -5.9 ps after 146 moves
     - 276 endpoints within the 40 ps margin, ended at +12.5 ps with 26 still inside the margin (600 moves bound
       not reached; 76 buffers, 340 cells resized, 6 cloned)
   * - hold repair
     - 5,417 endpoints, 2,953 hold cells, 1,043 s
     - 5,471 endpoints, 319 hold cells, 1,809 s, ended at +15.0 ps
   * - shift pass
     - 8 endpoints from -71.5 ps, 12 cells
     - 72 endpoints from -73.3 ps, 66 cells, ended at +15.0 ps
   * - after the incremental global route, setup / hold
     - -32.24 / -15.76 ps
     - +12.88 / -18.26 ps

The router's violations after iterations 0 to 8: 68,158, 18,196, 14,332, 1,767, 502, 300, 161, 99 and 33 (tenth
routing: 67,066 to 18), after 24, 35, 30, 24, 15, 13, 18, 14 and 27 minutes (the tenth routing's iterations 7 and 8: 8 and 13).
The 33 left after iteration 8 hold 3 shorts (two on M2, one on M4), spacing on M2 to M5 and end-of-line markers.
884,377 um of wire and 1,180,846 vias.

Top: finish and sign-off
------------------------

``make final-iecc`` took about 5 minutes. ``signoff run signoff/iecc.toml -j 10 --record`` took 26 minutes and said
SIGNOFF FAIL with 22 checks passing: DRC failed on one V4 marker and electrical on its pending row, which nothing
fails under any more; routing, ir, lvs, slack and clocks are open. Against the tenth routing rebuilt:

.. list-table::
   :header-rows: 1

   * - Check
     - Tenth routing rebuilt
     - This run
   * - hold, func_on and func_off, SS / TT / FF
     - -54.5 / -44.8 / -40.4 ps, from ``axi_clk`` into ``clk`` at ``u_csr_axil.base_bytes``
     - passes: +11.4 / +9.1 / +0.4 ps; output hold passes
   * - scan_shift hold / output hold
     - -174.1 ps (46 endpoints) / -17.6 ps at ``s_axil_rdata``
     - passes: +11.4 ps / +43.9 ps at SS
   * - setup, func_on and func_off, SS
     - -77.4 ps, 415 endpoints
     - -59.6 ps, 349 endpoints (``event_valid`` into ``reads.sch_rd_addr``)
   * - output setup, SS
     - -2.2 ps at ``scan_out[14]``
     - -14.4 ps at ``scan_out[14]`` (from the partition's ``scan_out[0]``)
   * - slew and capacitance
     - 5 pins over the slew limit
     - pass (worst 310.6 ps against 320 ps at SS), so the pending row is removed
   * - clock slew, TT
     - 181.1 ps on 89 pins
     - 176.0 ps on 76 pins (worst ``u_request_mapper.request_id[4]/CLK``)
   * - port skew, SS / TT / FF
     - 46 / 6 / 5 of 1,778
     - 302 / 8 / 5 (worst 133.1 ps after the mean at ``writes.beats.read_index[2]``)
   * - routing (sign-off's check)
     - 16 markers, one short
     - 21 markers, three shorts (one M4 short of VSS to a pending-table clock net, as before, and two on M2 at
       x = 155 um, y = 28 um), V3 and V4 cut spacing, M2 end-of-line, M3 and M4 spacing
   * - lvs
     - fails on one short
     - fails on the three shorts
   * - drc (the kit's deck)
     - passes
     - one V4 spacing marker at (14.44, 65.68) um, where the router left a V4 cut-spacing violation
   * - drop VDD / VSS / VDD_SW
     - 2.95% / 3.18% / 6.50%
     - the same
   * - power
     - 109.6 mW
     - 109.6 mW

The mean ``clk`` arrival at the registers fell from 461.9 to 450.6 ps at SS, and the reorder buffer's read-clock
leaves came earlier still: 257 of their port registers now lie 55.6 to 92.7 ps before the mean (the tenth routing:
19, by up to 56.1 ps), and 34 of the sequencer's output-clock registers 58 to 62 ps before it. The tree is the tenth
routing's; only the repair on global routes and the routes changed, so the routes alone move these arrivals by 20
to 35 ps.

Top: the project's checks
-------------------------

* ``make gatesim`` and ``make gatesim-broken``: scan shift through every chain, the power-down and power-up run and
  the reset runs pass, and each broken input is caught.
* ``make measure``: Vt mix 9.55% SLVT of 98,247 logic cells and utilization 54.10% pass. Flat timing fails: setup
  -59.3 ps at the slow corner (hold +11.4 ps), hold -5.1 ps at the fast corner. Port skew fails: 302 ``clk`` port
  registers of ``iecc`` outside the 55.6 ps window at SS, worst 133.1 ps. The IR measure in the script read
  sign-off's report before sign-off had written it and failed on the missing file, as on the tenth routing; run
  again once sign-off had ended, it fails on real figures: VDD 3.69%, VSS 4.31%, VDD_SW 8.43% at 1.25 times the
  peak workload.
* ``make measure-faults`` and ``make bumps-fault-iecc``: every measure and the bump list generator rejected its
  broken input; the IR-drop fault, likewise run again after sign-off, was detected.

Probes of the tenth routing's layout
------------------------------------

Scratch copies of the tenth routing's final database and sign-off's TT parasitics, timing only.

* Clock slew. 90 register clock pins over 60 ps at TT (sign-off counts 89), all on 15 leaf nets: nine gated
  request-clock leaves of the write and pending entries (60.5 to 138.0 ps), the request mapper's result clock
  (181.1 ps), the sequencer's output clock (103.9 ps), two single-register leaves of the core and read clocks
  (106.6 and 107.8 ps) and the divider's branch (84.0 ps). Their drivers stand far from the registers: a
  ``BUFx12f`` at x = 121.9 um drives the eight ``request_id`` registers at x = 38 um, and on ten of the nets the
  registers' centre lies 30 to 128 um from the driver. These are the tree builder's placements (the tree stage's
  database shows the same distances); the global routes keep clock nets on M4 to M7
  (``MIN_CLK_ROUTING_LAYER``).
* Port skew. The project's port-skew measure, with a line printed for each register outside the window (a scratch
  copy of ``scripts/measure/port_skew.tcl``), at SS in ``func_on``: of the 45, 18 are the bank read registers at
  +58 to +59 ps (the two delay buffers after ``bank_gate`` in the repair on global routes), 19 are on the reorder
  buffer's read-clock leaves at -55.6 to -56.1 ps, two more on the reorder buffer's read and response branches at
  -69.2 and -79.6 ps, and six are ungated core registers on leaves 216, 217 and 219 and one split buffer, late by
  67 to 123 ps (``writes.beats.read_index``, ``dp_wd_valid``).

Trial: tree-stage changes for the next routing
----------------------------------------------

Two procedures in ``flow/lib/clock.tcl``, called from ``flow/iecc/clock.tcl`` after the wide-net split, were tried on
a scratch copy of the tenth routing's global routes (4 threads, beside the router):

* ``localize_far_clock_loads``: where a clock net's registers' centre lies more than 25 um from its buffer, the
  registers get a ``BUFx4`` of their own at their centre. 60 nets, 2 s. Register clock pins over 80 ps of slew (the
  worse corner, global-route parasitics) went from 33 to 17, the worst from 218.4 to 163.3 ps.
* ``balance_port_registers``: the registers that the functional ports reach (1,766 on ``clk``); early ones get
  delay buffers on their clock pins, late ones move to the nearest leaf under the same gate whose registers arrive
  near the mean, or else up their own branch. With a 45 ps window on placement parasitics: 66 outside before, 4
  after (worst 48.6 ps from the mean), 62 s.

These are committed for the next routing (the tree stage's inputs change, so the tree, global route and route run
again); no routed run has them yet. The estimates move with the parasitics: on the same copy 66 port registers lay
outside a 45 ps window on placement parasitics and 28 on global-route parasitics, and against 30 ps on global-route
parasitics 365 were early and 289 late. Moving registers at global route stopped the parasitics estimate
(EST-0104), so the procedures run in the tree stage, on placement parasitics.

Next
----

* The tree-stage changes above (commit f725e56): a full run from the tree, judged at global route for clock slew
  and port skew before the detailed route.
* The bank read registers' two delay buffers put 18 port registers 58 to 59 ps after the mean on the tenth routing:
  weigh one buffer against the dp_rd_tag setup paths once the port registers are balanced.
* Setup: the worst paths start at ``event_valid`` into ``reads.sch_rd_addr`` (-59.6 ps); the repair ended at
  +12.5 ps on global routes, so the routes still cost about 70 ps on these paths.
* Output setup at ``scan_out[14]`` (-14.4 ps), from the partition's scan output.
* A route to the router's end (about an hour more than iteration 8) to clear the shorts, when a session allows.
* Static drop on VDD_SW (6.50% against 1.8%): the partition's M6 pins and the bump phase.
