The tree without hold cells on the divided clock, and the top's whole route
=========================================================================

This record covers a rebuild of both levels from an empty build folder on a new machine: the partition's whole chain
and sign-off, the top with its tree's repairs kept off the divided clock's source (commit 56068a4, first run here), a
stop of its repair on global routes on that net and its mend (commit 7d4acca), a route bounded to the router's first
iteration with part of a sign-off run on it, and the top routed to the router's own end. Threads: 8 for the
partition, 7 for the top's stages up to global routing, 15 for its route stage.

The machine runs the same stages about 2.2 to 2.8 times faster than the one of the seventh routing: the top's tree
stage took 1,255 s (2,765 s there), its global route 429 s (1,167 s) and the router's first iteration 23 min 19 s
(62 to 66 min).

Partition
---------

``make abstract-check_cache NUM_CORES=8`` from an empty build folder (commit 8c3a17e) took 34 minutes: synthesis
25 s, floorplan 31 s, placement 62 s, tree 49 s, global route 105 s, route 537 s, routed repair and fill 685 s,
finish 36 s, and 7 s for each corner's timing view.

``signoff run signoff/check_cache.toml -j 6 --record`` said SIGNOFF PASS with 27 checks passing: setup +0.869 ps,
hold +1.159 ps, 7,248 cells at synthesis, 1.0657e+05 um of wire. Its 19 figures in ``runs/signoff.csv`` equal the
sixth routing's, so the partition rebuilds to the same layout.

Top: tree
---------

Synthesis took 146 s, floorplan 81 s, global placement 161 s and detailed placement 79 s. The tree stage
(1,255 s) gave the same arrivals as in the seventh routing: the partition's clock pin at 318.7 ps against its target
of 239.7 ps, the register files within 15 ps of the registers' mean (491.1 to 493.1 against 505.6 ps), and the
``axi_clk`` registers at 548.0 ps against 509.6 ps for the ``clk`` registers. The repairs were kept off
``_000151_`` and ``divider_phase``. Setup repair ended at -40.2 ps (``u_check_sequencer.bank_read_lane[0]``); hold
repair added 5,854 cells and stopped with one endpoint left at -240.1 ps (RSZ-0064):
``u_ecc_codec.decode_data_out[235]/SI``, the scan input that follows the divider's flop on its chain, whose only
driver is ``_000151_``, the divider flop's output. With that net under ``dont_touch`` the repair could not pad it.
The seventh routing's tree, without the mark, had put five hold cells on that same net, between the divider's flop
and the inverter that drives the ``axi_clk`` source; this scan input is most likely the endpoint they served.

Global routing took 429 s and ended without overflow after 9 extra iterations, with 1,031,257 um of wire (M2 50.52%,
M3 46.88%, M4 44.20%, M5 27.36%, M6 40.57%, M7 5.02%).

Top: repair on global routes
----------------------------

The first route stage stopped after 3 minutes: the split of hold endpoints off shared nets called ``insert_buffer``
on ``_000151_``, which the tree had marked, and the resizer refused it (``RSZ-3006``, ``Target net '_000151_' is
dont_touch``). ``flow/iecc/grt_repair.tcl`` now lifts the mark for that one split, which gives the scan input a
buffer of its own and leaves the divided clock's own branch as it is, and sets it again (commit 7d4acca). The run
after it:

* Before the repair: setup -57.2 ps, hold -249.5 ps on global routes; after the bank read registers' clock delay,
  setup -50.2 ps.
* Setup repair on the worst 10% of the failing endpoints ended at -18.5 ps (``u_check_sequencer.bank_read_valid``).
* 83 nets split for 160 hold endpoints, the scan input on ``_000151_`` among them; hold repair then added 393 cells.
* After legalization (largest move 3.4 um) and the incremental global route: setup -68.5 ps, hold +1.2 ps.

Hold is met on global routes, but setup lost 50 ps to the hold cells, the worst again on the ``dp_rd_tag`` inputs.

Top: route of one router iteration
----------------------------------

``make route-iecc PARTITION_STAGE= NUM_CORES=7 ROUTE_CORES_iecc=15 ROUTE_END_ITER_iecc=0`` took 1,937 s, of which the
router's first iteration took 23 min 19 s (peak 34.9 GB) and left 52,945 violations, the seventh routing's pattern::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0   1132      0    712      0     75      0     33      0
    EOL                  0      0   2169      0    927      0    653      0     80      0      7      0      2
    Metal Spacing      123      0   1281      0   5364      0   1898      0    433      0     63      0      6
    Recheck             37      0   4630      0   3501      0   1344      0    351      0     65      0      8
    Short                0      1   5297    268   2249     76   1880     66    398     18    245      5      9
    eolKeepOut           0      0  10642      0   3034      0   3458      0    357      0     42      0      6

The finish stage took 284 s. ``signoff run signoff/iecc.toml -j 3`` ran on a copy of this layout beside the whole
route below, at low priority, and was stopped after 1,652 s by a guard that ends it when the machine's free memory
falls below 4 GB, to keep the router alive. The checks it had finished:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -95.6 ps in func_on and func_off at SS (167 endpoints, ``dp_rd_tag[4]`` to
       ``u_check_sequencer.pending.stage_line[19]``), output setup -4.2 ps at ``scan_out[14]``; hold -10.3 ps at
       SS, -9.4 ps at TT and -10.2 ps at FF from ``u_csr_axil.last_error_address[22]`` into ``s_axil_rdata[22]``
       (8, 10 and 39 endpoints); in scan_shift removal -52.3 ps from ``rst_n`` at ``u_core_reset_sync.first_stage``,
       hold -95.3 ps (52 endpoints) and output hold -75.5 ps at ``s_axil_phase`` (37 endpoints)
   * - electrical
     - 383 pins over the 320 ps slew limit at SS (worst 396.1 ps), 14 at TT, 2 at FF; 1 over the capacitance limit
       (32.3 fF at ``_088736_/Y`` against 23.0 fF)
   * - lvs
     - 2,214 shorts, VDD to VSS among them
   * - size, placement, structure, design, grid, crossings, equiv, macros, parasitics, corners, bench, coverage, power
     - pass
   * - lock
     - not applicable in the copy, which had no locked limits beside it
   * - routing, ir, drc, rtl, levels, clocks, gatesim, mutants, exceptions, constrained, sdc, goals
     - not reached before the stop

The hold misses from ``clk`` into ``axi_clk`` fell from -414.0 ps (seventh routing) to -10.3 ps: with no hold cell on
the divided clock's source the ``axi_clk`` registers no longer come 400 ps late. The worst setup path starts at the
``dp_rd_tag[4]`` input and spends 156 ps in the stage from its input buffer (``input545``, 38.1 fF) to the next
buffer, and 105 ps in a later buffer stage, on the way into the pending table's line registers. Read on the
layout: the ``dp_rd_tag`` and ``dp_rd_valid`` ports lie on the east edge (x = 279.0 um, y = 54.3 to 55.7 um), the
input buffer beside them (x = 276.5 um), and the first gate it drives at x = 125.9 um, so that one wire of about
150 um carries the tag to the sequencer. Repeaters on that wire, or the sequencer's read tag logic nearer the east
edge, are the likely cures; neither has been tried.

Top: route to the router's end, stopped
---------------------------------------

``make final-iecc PARTITION_STAGE= NUM_CORES=7 ROUTE_CORES_iecc=15`` ran the route stage again without the bound,
in the same build folder (commit 7d4acca), from 16:08. Its repair on global routes repeated the run above. The
router's first iteration took 30 min 19 s, with the low-priority sign-off beside it, and left the same 52,945
violations. The second took 37 min 38 s (peak 41.5 GB) and left 12,712::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    336      0    198      0     28      0      4      0
    EOL                  0    551      0    249      0    293      0     25      0      7      0      0
    Metal Spacing       87    344      0   2686      0    521      0     66      0     18      0      1
    Recheck             14    455      0    368      0     56      0      7      0      1      0      0
    Short                0    624     32    667     10    521      2     28      1      5      0      0
    eolKeepOut           0   2271      0    781      0   1322      0    105      0     27      0      0

The fourth routing, with the M5 straps every 5.4 um, had left 5,969 after its second iteration, and 4,499 after its
third. M3 metal spacing is the largest class here, 2,686 against 1,052, in line with the doubled via stacks from
the M2 rails to the M5 straps. At the pace of the fourth routing's later iterations, the whole route would have
ended after the time left in the session for sign-off, so the run was stopped at the start of its third iteration
(17:25), and the whole sign-off ran on the route of one iteration above, which the stopped run had not yet
overwritten.

Whole sign-off run on the top
-----------------------------

``signoff run signoff/iecc.toml -j 10 --record`` on the route of one router iteration (layout of commit 7d4acca)
took about 30 minutes and said SIGNOFF OPEN: 22 checks passed, and routing, ir, drc, lvs, slack, clocks and
electrical stay open, each covered by its row in ``signoff/pending``. Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - as in the stopped run above: setup -95.6 ps at SS (167 endpoints, from ``dp_rd_tag[4]``), output setup
       -4.2 ps at ``scan_out[14]``; hold -10.3 ps at SS, -9.4 ps at TT, -10.2 ps at FF from ``clk`` into
       ``axi_clk`` (seventh routing: -414.0, -278.7 and -208.9 ps); in scan_shift removal -52.3 ps, hold -95.3 ps
       and output hold -75.5 ps
   * - clocks
     - port skew: 299 of 1,778 ``clk`` port registers outside the 55.6 ps window at SS (worst 105.0 ps,
       ``u_check_sequencer.writes.dp_wd_valid``), 6 at TT, 4 at FF; clock slew 105.7 ps at TT on 56 of 15,420
       clock pins (seventh routing: 91.1 ps on 60)
   * - electrical
     - 383 pins over the 320 ps slew limit at SS (worst 396.1 ps), 14 at TT, 2 at FF; 1 over the capacitance limit
   * - ir
     - VDD 4.17% (29.2 mV at ``u_reorder_buffer.macros[1]``), VSS 5.82% and VDD_SW 8.41% (58.9 mV, both at the
       partition), against 1.8%; the first whole run with a VDD figure since the bump list was mended
   * - routing
     - 47,589 in 41 failing items (7,824 shorts, 39,765 rule violations in 40 rules), no open net
   * - lvs
     - 2,214 shorts, VDD to VSS among them; no open net
   * - drc
     - 1,972 violations of 20 rules on 84 of the 420 windows (M4 bends 634, M4 spacing 971, V4 spacing 156)
   * - lock, placement, size, grid, design, structure, bench, coverage, crossings, equiv, rtl, levels, macros,
       parasitics, corners, power, gatesim, mutants, exceptions, constrained, sdc, goals
     - pass

Project checks on the final netlists
------------------------------------

* ``make gatesim``: scan shift passes on all 16 chains (1,101 flops on the longest top chain, 685 on each chain
  through the partition), the power-down and power-up run passes (56 reads, 729 cycles off with the partition's
  outputs unknown, no always-on output unknown, 0 mismatches after the refill), and the reset run passes at both
  levels. ``make gatesim-broken``: each of the five broken inputs is caught.
* ``make measure-vt-mix``: SLVT is 10.53% of 92,738 logic cells over both levels (limit 28%).
* ``make measure-utilization``: 54.10% at the floorplan (target 54%).
* ``make measure-port-skew``: at the slow corner 298 of the 1,767 ``clk`` port registers lie outside the 55.6 ps
  window (spread -84.9 to +105.0 ps, worst ``u_check_sequencer.writes.dp_wd_valid``), and 4 at the fast corner;
  the 85 ``axi_clk`` port registers lie within theirs, and the ``axi_clk`` registers' mean arrival is now 471.8 ps
  against 468.4 ps for ``clk`` (seventh routing: 865.7 against 467.3 ps).
* ``make measure-flat-timing`` (both final netlists with the flow's SPEF): setup -103.2 ps at the slow corner,
  -100.3 ps of it into a partition input, and +94.2 ps at the fast corner; hold -10.3 ps at the slow and -10.2 ps
  at the fast corner; the same in ``func_off``.
* ``make measure-ir-drop``, for the first time on a whole sign-off run with both power and ir: at 1.25 times the
  peak workload VDD 26.50%, VDD_SW 40.79% and VSS 33.39% against 3%. These are upper bounds: the measure puts the
  cell power of the whole bench run into its peak phase (9,006 of 60,165 ns), which scales the top's cell power by
  6.68, since sign-off's configuration sets no ``power.from_ns`` and ``power.to_ns`` for that phase. With the drop
  at sign-off's own workload already at 4.17 to 8.41%, the grid fails by either figure.
* ``make measure-faults`` and ``make bumps-fault-iecc``: each of the six checks rejects its bad input.

Power over the peak phase
-------------------------

The upper bound above rests on the whole bench run's average power. Sign-off's configuration of both levels now
counts the power over the bench's peak phase, from cycle 81 to cycle 8187 of the workload run (``power.from_ns =
100``, ``power.to_ns = 9090``). With it:

* ``signoff run signoff/check_cache.toml -j 8 --record``: SIGNOFF PASS with 27 checks passing, as before; power
  51.30 mW at the peak phase (50.73 mW over the whole run), drop 0.25% on VDD_SW and 0.27% on VSS against its 0.6%
  share.
* ``signoff run signoff/iecc.toml -j 12 --only power,ir`` on the same top layout: power 109.39 mW (100.41 mW over
  the whole run), drop 4.24% on VDD (29.7 mV at ``u_reorder_buffer.macros[1]``), 5.91% on VSS (41.4 mV) and
  8.51% on VDD_SW (59.5 mV, both at the partition), against 1.8%.
* ``make measure-ir-drop MEASURE_SIGNOFF_iecc=build/signoff/iecc-peak``: at 1.25 times the peak workload VDD
  5.31%, VDD_SW 10.94% and VSS 7.72% against 3%. The peak phase draws little more than the whole run, so the
  earlier bound of 26.50 to 40.79% came almost wholly from its scaling.

The top's whole sign-off run above, and its figures in ``runs/signoff.csv``, predate this change.

Trial: M5 straps every 5.4 um
-----------------------------

To test the denser M5 straps as the cause of the router's violations, a second checkout of commit 649a405 with the
top's core M5 straps every 5.4 um (``flow/iecc/pdn.tcl``; the register files' own straps unchanged) ran ``make
route-iecc PARTITION_STAGE= NUM_CORES=7 ROUTE_CORES_iecc=15 ROUTE_END_ITER_iecc=0`` in its own build folder, on
copies of the partition's views. The change is not committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - M5 every 2.7 um (this run)
     - M5 every 5.4 um (trial)
   * - Tree: setup after its repair, hold cells
     - -40.2 ps, 5,854 cells
     - -18.6 ps, 1,685 cells
   * - Global route: extra iterations, wire
     - 9, 1,031,257 um, no overflow
     - 9, 1,016,011 um, no overflow
   * - Repair on global routes: nets split, hold cells, setup and hold after it
     - 83, 393, -68.5 ps and +1.2 ps
     - 120, 264, -44.5 ps and +4.5 ps
   * - Router's first iteration: time, violations
     - 23 min 19 s, 52,945
     - 20 min 59 s, 45,816
   * - M3 metal spacing, M2 shorts, M2 end-of-line keep-out
     - 5,364, 5,297, 10,642
     - 3,493, 4,890, 10,152

The sparser straps take 13% off the first iteration's violations, most of it M3 spacing, but leave them well above
the fourth routing's 35,693 (on an earlier netlist, with straps every 5.4 um), so the straps are only part of the
cause. The tree's hold cells fell from 5,854 to 1,685 on a placement that differs from this run's, with the grid as
the only changed input; why the count moves so much with the placement has not been read yet. The trial's layout was not finished or signed off, and its static drop, which the sparser straps raise,
was not measured.

Other runs
----------

* ``make bumps-iecc`` on this floorplan wrote ``flow/iecc/bumps.toml`` unchanged (32 points on VDD, 8 on VDD_SW, 40
  on VSS).
* ``make bumps-fault-iecc`` (commit f882120): with every M9 shape of VDD taken off the floorplan (14 shapes), the
  bump list generator stopped with ``the VDD bump at (20.0, 20.0) has no point on an M9 shape of VDD``, so its new
  stop is seen to fail on a bad database.
* Continuous integration on a clean clone of commit f882120 with an empty home folder (``.ci/run``) passed in 782 s,
  beside the top's tree stage.

What was not run
----------------

* The route to the router's end: stopped at the start of its third iteration for time. The trial with straps every
  5.4 um ran only the router's first iteration.
* The top's routed repair, left out of the chain as before.
* Repeaters on the ``dp_rd_tag`` wire from the east edge, or the read tag logic moved nearer to it.
* A whole sign-off run of the top with the peak-phase power window.
