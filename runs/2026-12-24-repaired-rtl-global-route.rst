The repaired RTL through global routing, and the partition rebuilt on a new machine
===================================================================================

This machine started with an empty build folder. The partition was built again from its sources and signed off. The
top was then taken to global routing twice, first on the RTL of the eleventh routing and then on the repaired RTL.
The repaired RTL sends a read whose block is free past older reads held by rule 2, keeps each request's check-line
address from its acceptance, drops fills fetched before ECC was disabled, and gates the ``clk`` port handshakes with
the synchronized reset, whose assertion the constraints now time. No detailed route of the repaired RTL was run,
so the top has no sign-off on it. Threads: 8 for the partition, 7 for the top.

Partition
---------

``make abstract-check_cache`` (commit 21312d7): synthesis 28 s, floorplan 37 s, placement 63 s, tree 47 s, global
route 107 s, route 626 s, the repair on its extracted routes with the second route 872 s, finish 46 s and the timing
views 8 to 10 s each. The first attempt stopped in the tree stage on ``can't read "ports"``. Commit f725e56 had
changed the lookup of the nearest register in ``hang_memory_clocks`` and ``hang_block_clock`` along with its new
procedures. Commit 21312d7 restores it.

The whole sign-off run said SIGNOFF PASS with 28 checks passing on commit a868c3b. Its 19 figures were within 2% of
``runs/signoff.csv``. After the bench changes below it was run again with ``--record`` on commit 833ffa1, with the
same layout and SIGNOFF PASS, 27 checks passing. Two recorded figures moved: ``bench_read_then_write_beats_per_cycle``
went from 0.29 to 0.285, since the hazards run draws more random numbers, and the power went from 51.30 to 51.23 mW
over the changed workload. Setup stays +0.9 ps and hold +1.2 ps.

Top on the earlier RTL: the port-register balancing
---------------------------------------------------

The first top run (commit a868c3b, the eleventh routing's RTL) was the first flow run with the tree-stage changes of
commit f725e56. Synthesis took 117 s, floorplan 70 s, placement 316 s, the tree 1,591 s and global route 552 s. The
far-leaf step gave 60 nets' registers a buffer of their own. The balancing found 82 port registers early and 302 late
against a 30 ps window and moved every late one. It then still counted 276 outside, the worst 121.3 ps from the mean.
A probe of the tree-stage database (``clock_latency`` of every port register at SS, placement parasitics) found 175
beyond sign-off's 55.6 ps. 92 of them hung on ``clknet_memory_0`` and 88 on ``clknet_memory_6``. Those are the nets of
two reorder register files' own clock buffers, which stand at the macros' pins. Their arrival was near the mean, so
they passed as candidate leaves, and loading them made them up to 120 ps late. Registers with no leaf within 60 um
had been hung on nets higher up the tree, which slowed every leaf below.

Commit d569613 keeps the macros' clock nets out of the candidates. It lets each leaf take four registers at most and
no longer climbs the tree for a register.

Top on the repaired RTL
-----------------------

``make grt-iecc PARTITION_STAGE= NUM_CORES=7`` (commit dd5c763): synthesis 136 s gave 68,609 cells and 17,991 um2
(68,302 and 17,715 um2 on the earlier RTL). The pending table's stored check-line addresses are 639 more flops by
elaboration. Floorplan took 90 s, placement 245 s, the tree 1,833 s and global route 561 s. Global route ended with
no overflow after its extra iterations, with 1,018,488 um of wire.

The balancing counted 365 port registers early and 313 late. 240 of the late ones found no leaf near the mean, and
259 stayed outside the 30 ps window afterwards. On the tree-stage database the probe found 47 registers beyond
55.6 ps at SS, all of them late. Most were 64 to 67 ps late, on whole neighbourhoods of late leaves
(``clknet_leaf_74`` to ``77``, ``174``, ``177``). Three ``writes.beats.read_index`` registers were 121.1 ps late
behind a split buffer of the tree stage. Commit 833ffa1 lets a late register behind the stage's own split or near
buffer skip that buffer. It also lifts a leaf whose port registers all stay late one level up the tree. Applied to a
copy of that database, the probe then read 2 registers beyond 55.6 ps, the worst at 55.7 ps. 24 leaves were lifted
and 4 registers skipped a buffer.

Timing on the global routes (a scratch session on a copy of ``5_1_grt.odb`` with its SDC, global-routing
parasitics, before the route stage's repair):

.. list-table::
   :header-rows: 1

   * - Figure
     - Repaired RTL (dd5c763)
     - Eleventh routing's global routes, same point
   * - Worst setup at SS
     - -47.3 ps at ``reads.pick_line[36]``
     - -202.1 ps
   * - Worst hold
     - -233.0 ps
     - -243.5 ps
   * - Reset assertion, ``rst_n`` to ``sch_wr_valid`` (611 ps budget)
     - +1.2 ps
     - not timed (no paths through the set and clear arcs)
   * - ``rst_n`` to ``dp_wd_valid``, ``sch_rd_valid``, ``fe_req_ready``
     - +25.8, +59.6, +111.3 ps
     - not timed
   * - Port registers beyond 55.6 ps of the mean at SS
     - 47, worst 179.8 ps
     - not probed

The worst setup paths end at the read arbiter's ``pick_line``, which now takes the stored 34-bit check-line address
of the picked pending entry. The route stage's repair (setup margin 40 ps) has not run on them. The reset paths run
from ``rst_n`` through the core synchronizer's set arc, its test-release OR, three buffers and the port's AND gate.

Second tree on the repaired RTL
-------------------------------

``make grt-iecc PARTITION_STAGE= NUM_CORES=7`` again on commit 833ffa1 reran the tree (1,951 s) and global route
(530 s, no overflow). The balancing moved 79 late registers to nearby leaves, let 6 skip a split or near buffer,
lifted 26 leaves and put 44 delay buffers on early ones. It ended at 154 outside the 30 ps window, the worst 55.7 ps
from the mean on placement parasitics (121.0 ps in the first tree).

Probed the same way on its global routes:

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree (dd5c763)
     - Second tree (833ffa1)
   * - Worst setup at SS
     - -47.3 ps (``reads.pick_line[36]``)
     - -59.5 ps (``pending.check_picked[1]``; ``reads.pick_gate`` enable -51.0 ps, ``pick_line[36]`` -38.8 ps)
   * - Total negative setup slack
     - -1.31 ns
     - -2.07 ns
   * - Worst hold
     - -233.0 ps
     - -233.0 ps
   * - ``rst_n`` to ``sch_wr_valid``, ``dp_wd_valid``, ``sch_rd_valid``, ``fe_req_ready``
     - +1.2, +25.8, +59.6, +111.3 ps
     - -21.7, +15.5, +53.8, +110.1 ps
   * - Port registers beyond 55.6 ps of the mean at SS
     - 47, worst 179.8 ps
     - 25, worst 91.7 ps

The lifted leaves roughly halve the port registers outside sign-off's window on global routes. Setup and the reset
path to ``sch_wr_valid`` read worse before the route stage's repair, which is the next stage to judge them.

Route stage's repair on the second tree, tried
----------------------------------------------

The route stage (``do-5_2_route`` on a copy of the build, 8 threads) was run up to the start of detailed routing and
stopped there. Its repair on global routes (``flow/iecc/grt_repair.tcl``) took 2,300 s:

* Slew repair found 439 slew and 1 capacitance violation. Setup repair with its 40 ps margin worked on 358 endpoints
  and ended at -15.0 ps with 11 left, the worst at ``u_check_sequencer.bank_read_valid``. It resized 184 cells and
  inserted 17 buffers.
* Hold repair started at -209.2 ps on 5,446 endpoints after 66 nets were split for 126 of them. It stayed at
  -144.1 ps at ``u_ecc_codec.syndrome[30]`` (a scan input on the divided clock's dont_touch source net, given a
  buffer of its own) for most of its 1,717 s. It ended at -31.6 ps with only 38 hold buffers (RSZ-0064). The
  eleventh routing's repair had put in 319.
* The scan-shift pass went from -49.7 to +15.0 ps with 140 buffers.
* After the incremental global route, setup read -228.8 ps and hold +6.3 ps. The eleventh routing read +12.9 and
  -18.3 ps at this point. The shift pass's budgets do not cause this: a session on the unrepaired global routes
  read -59.5 ps before the shift settings, 3,246.2 ps with them (scan_clk only) and -59.5 ps after they were
  restored.

The repaired database (the same repair in a session that wrote it, with identical figures) shows two causes:

* The worst setup paths, from ``dp_rd_tag`` into ``pending.stage_line`` and ``reads.pick_line``, each carry three
  ``HB4xp67`` hold cells (255 ps) from the scan-shift pass. That pass keeps the functional inputs' budgets on
  ``clk``, which reaches no register under ``test_mode``, so it saw false hold misses from the inputs against the
  shift clock and padded them where no functional setup was checked. Sign-off budgets every input on the shift
  clock in ``scan_shift``.
* The reset assertion lost 116 ps: ``rst_n`` to ``sch_wr_valid`` read -114.5 ps (-21.7 ps before the repair),
  behind a 151 ps hold cell at the ``rst_n`` input. In shift, removal at the core reset synchronizer read -60.7 ps
  on the unrepaired global routes. Its clock arrived at 535.2 ps against the shift clock's mean of 434.7 ps, and the
  pass padded the one net that both the removal check and the assertion path share.

Setup apart from these is close to the eleventh routing's. The port registers beyond 55.6 ps numbered 24 (worst
91.4 ps) after the repair.

Commit 06bbd6b answers both causes. The repair on global routes now cuts hold from ``clk`` to ``scan_clk`` for the
duration of its shift pass. (This first cause was wrong: the flow SDC already makes the two clocks exclusive, so no
such check existed and the cut changed nothing; see `twelfth routing <2026-12-24-twelfth-routing.rst>`_.) The tree stage (``advance_reset_synchronizer`` in ``flow/lib/clock.tcl``) clocks the
core reset synchronizer's two flops from the branch above their leaf that arrives at least 110 ps sooner.

A first try moved the synchronizer inside the repair on global routes instead. It stopped at the next
``repair_design`` with EST-0104 (inconsistent parasitics state), as reconnecting a clock pin on global-routing
parasitics had before. The move therefore belongs to the tree stage. Tried there on a copy of the first tree's
database, with placement parasitics, it took ``first_stage`` from 525.9 to 411.6 ps and ``second_stage`` from 500.7 to
384.2 ps.

Neither change has run through a whole route stage. The second stage now also launches the gated port outputs, so
sign-off's port-skew check may count it about 110 ps early. Keeping removal in shift without a pad on the shared
``rst_n`` net was judged worth that one register.


Sign-off's source checks on the repaired sources
------------------------------------------------

``signoff run signoff/iecc.toml --only lock,design,bench,coverage,mutants`` on commit 3c9db44: lock, design (12 bench
runs), bench (16 items), coverage (lines 99.67%, branches 99.28%) and mutants (30 of 30, control 20 of 20) pass. An
earlier run without the bench's last case left one control mutant alive. That mutant held
``write_seen | seen_now`` at 0 for pending entry 12 only, which no case reached. The hazards run now places a leader
in each of entries 0 to 14 and writes to its line 7 to 1 cycles before the check line returns.

Not run
-------

The repaired RTL has no detailed route, finish, sign-off, gate-level simulation, flat timing or reset-timing
measure on a final netlist. The hand-off views of the top were checked only on a tree-stage database without
parasitics. The tree-stage change of commit 833ffa1 ran in the second tree, and the route stage's repair ran on it
once. The changes of commit 06bbd6b have run in no flow stage yet.
