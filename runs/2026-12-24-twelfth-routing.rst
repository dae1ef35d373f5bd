Twelfth routing: the repaired RTL's tree, global route and repair, twice stopped before detailed routing
======================================================================================================

The repaired RTL (`repaired RTL through global routing <2026-12-24-repaired-rtl-global-route.rst>`_) was taken from
its stored placement (commit 833ffa1's synthesis and placement) through a new tree, global route and the route
stage's repair on global routes, twice. Both times setup read -235.0 ps after the repair's incremental global route,
and the detailed route was stopped in its first iteration, since a route with timing that far from met would not
be worth its four hours. No layout of the repaired RTL is routed, finished or signed off yet. The partition is its
rebuild of the record before, unchanged. Threads: 7 for the tree and global route, 15 for the route stage.

Tree and global route
---------------------

``make route-iecc PARTITION_STAGE= NUM_CORES=7 ROUTE_CORES_iecc=15 ROUTE_END_ITER_iecc=8`` (sources of commit a26140e;
the repair on global routes of commit 6a58502, committed while the tree ran and read when the route stage began)
reran the tree, since ``flow/lib/clock.tcl`` had changed in commit 06bbd6b. The tree stage took 2,065 s: the tree builder 32 s, the tree
stage's own steps, its setup repair 373 s (69 endpoints, 88 buffers, 1,252 cells resized; RSZ-0062, ended at
-48.2 ps on placement estimates) and its hold repair 573 s (5,145 hold cells at its 5 ps margin). The stage's log
shows:

* the partition's clock pin hung on the branch that brings its registers level with the top's (block latency
  261.8 ps against the top registers' 479.1 ps), the eight register-file clocks 472.5 to 475.4 ps against 483.4 ps,
  and the ``axi_clk`` registers at 524.5 ps against the ``clk`` registers' 487.5 ps (825.7 ps before);
* 125 gated clock nets split with 254 buffers, and buffers at the centre of registers far from their leaf;
* 79 late port registers moved to leaves near the mean, and nine leaves lifted one level;
* ``u_core_reset_sync.first_stage`` from 525.9 to 411.6 ps and ``second_stage`` from 500.6 to 384.1 ps.

Global routing took 625 s and ended without overflow. On its global routes, before the route stage's repair (a
probe session in a scratch folder): setup -120.2 ps at ``pending.check_picked`` (TNS -17.0 ns), hold -233.3 ps at
the scan input of ``u_ecc_codec.syndrome[30]``, the reset assertion -14.3 ps at ``sch_wr_valid`` (+9.8 ps at
``dp_wd_valid``), and 15 port registers beyond 55.6 ps of the mean at SS (worst 117.5 ps). The second tree of the
record before read -59.5 ps, -233.0 ps, -21.7 ps and 25 (worst 91.7 ps).

First route stage: stopped before detailed routing
--------------------------------------------------

The repair on global routes ran as follows:

* slew repair: 466 slew and 2 capacitance violations, 796 buffers;
* setup repair at its 40 ps margin: 454 endpoints, from -89.0 ps to -23.0 ps at ``u_check_sequencer.bank_read_valid``
  (RSZ-0062), 390 cells resized;
* the split of shared hold nets: 110 nets for 206 endpoints; the scan input of ``u_ecc_codec.syndrome[30]``, on the
  divided clock's dont_touch source net, took five hold cells from commit 6a58502 and read +37.6 ps. The record
  before had seen the hold repair stop at -144.1 ps on that pin;
* hold repair at 15 ps: 5,458 endpoints, 63 hold cells in 2,145 s, ended at -6.5 ps on ``pending.stage_line``
  D pins (RSZ-0064), where setup and hold meet;
* the scan-shift pass: 76 endpoints from -50.2 ps (``s_axil_phase``, ``s_axil_rdata``), 149 hold cells, +15.0 ps.

After the incremental global route setup read -235.0 ps and hold +6.2 ps. The shift pass's log shows where its
cells went: from its iteration 30 on it was above 0 ps and padded only the D pins of ``pending.stage_line`` and
``reads.pick_line`` up to its 15 ps margin, and those pins end the worst functional setup paths, from ``dp_rd_tag``.
The shift pass sees no functional setup (the shift clock's period is 10 ns), so nothing stopped it.

This also corrects the record before. There, the same setup loss was put down to false hold checks from the
functional inputs against the shift clock, and commit 06bbd6b cut hold from ``clk`` to ``scan_clk`` for the pass.
The flow SDC already makes the two clocks logically exclusive, so the cut changed nothing: the pass went from
-50.2 ps to +15.0 ps with 149 cells here, against -49.7 ps and 140 cells there.

The detailed route was stopped in its first iteration. Commit 990f0e7 takes the cut out and keeps every endpoint
that the functional setup repair left within its 40 ps margin out of the shift pass; their hold in shift is reported
after the pass and left to sign-off. Tried on these global routes without the earlier passes, the exception
removed all such endpoints from the pass (no path found under it) and the report after it listed them again, the
worst at ``reads.pick_line[33]`` with -5.1 ps. The route stage then ran again from the stored global routes.

Second route stage: the same loss
---------------------------------

``make route-iecc PARTITION_STAGE= NUM_CORES=7 ROUTE_CORES_iecc=15 ROUTE_END_ITER_iecc=5`` (commit 990f0e7) kept the
tree and global routes and ran the route stage again. Up to the hold repair every figure repeated (setup repair
334 s to the same end, 110 nets split, five cells on the ``syndrome[30]`` scan input, hold repair 2,222 s with 63
hold cells). Then:

* 21 endpoints lay within the 40 ps setup margin and were kept out of the shift pass;
* the shift pass went from -50.2 to +15.0 ps on 74 endpoints with 143 hold cells. From its iteration 30 on it
  again padded ``pending.stage_line`` D pins inside its margin, which were not among the 21;
* the report after the pass gave the shift hold of the 21 kept out: +5.7 ps at ``pending.stage_line[29]``, +9.3 ps
  at ``stage_line[36]`` and +37.0 ps or more at the rest;
* after the incremental global route setup read -235.03 ps and hold +6.24 ps, the same figures as the first run to
  the hundredth of a picosecond.

So the setup loss is not settled. Either the shift pass's cells on ``stage_line`` D pins whose functional setup lay
above 40 ps cost the same as before, or the loss comes from a step that both runs share (the legalization after the
repair moved one cell 53.7 um, and the incremental global route). The route stage keeps the repaired database only
inside the router's session, so no probe can read the paths. The detailed route was stopped in its first iteration
again.

Open
----

* Write the repaired database as a stage of its own, ahead of the detailed route, so that its worst paths can be
  read and the router can start from it without the repair's 50 minutes.
* Find the -235.0 ps path there. If the shift pass's cells are on it, take out those of its cells through which
  functional setup falls below zero, or time the functional inputs on the shift clock during the pass.
* Then the detailed route, finish, sign-off of both levels and the project's checks on the final netlists.
