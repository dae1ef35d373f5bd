The top's M7 straps at the partition's centre line, and the top routed to the router's end
==========================================================================================

This record covers a reading of where the top's static drop arises, the grid change that followed (commit 90ac8fd),
and a detailed route of the top to the router's own end on the eighth routing's global routes, with its fill, GDS and
sign-off. The partition and the top's stages up to global routing are the eighth routing's (commit 7d4acca), kept
by the flow since their inputs did not change. Threads: 15 for the route stage.

Where the top's drop arises
---------------------------

``flow/iecc/grid_estimate.tcl`` (commit 90ac8fd) runs OpenROAD's ``analyze_power_grid`` on a top database with the
sheet and cut resistances that sign-off uses, the bump points of ``flow/iecc/bumps.toml`` as the only sources, each
instance's power from a sign-off power run's ``instances.tsv``, the partition's 51.30 mW and the 3.5 mW that the
architecture adds to each register file. On the eighth routing's final database with the power of its peak-phase run
it read VDD_SW 8.52%, VSS 5.92% and VDD 4.28%, where sign-off read 8.51%, 5.91% and 4.24%. Each run takes from 2 s
(VDD_SW) to about 20 s (VDD, VSS) on one thread. The figures below are its estimates, not sign-off's.

Sign-off draws a hard macro's current at the centre of each of its supply pin shapes. The partition's supply pins are
nine M6 straps a net, 0.288 um wide and 193.7 um long, so its whole 73 mA on VDD_SW enters the top's grid on one
line, x = 135.417 um, at about 8 mA a pin. The em report of that run shows it: each of those nine points takes
6.2 to 6.9 mA along 1.7 um of pin from the nearest M7 strap at x = 137.08 um.

Setting one layer's resistance to almost nothing at a time (VDD_SW, eighth routing's grid) read 1.18% without M6's
and 1.59% without M8's, 5.16% to 6.60% without any other layer's. For VSS, which also carries the top's own current,
M6 with the V5 and V6 cuts gave most of the drop (1.32% without them), and M1 to M5 almost none (5.88% without M1 and M2, 5.89% without M3 to M5).
For VDD every layer from M3 up gave a share (1.4% to 1.9% without each group), and the worst point is a register
file. So at the top the drop on VDD_SW and VSS is the lateral path from the bumps to the partition's centre line,
over M8 and the partition's own M6 pins, and not the thin rails.

Trials on that database (grid drawn again by the estimate, M8 and M9 as committed):

.. list-table::
   :header-rows: 1

   * - Grid over the partition
     - VDD_SW
     - VSS
   * - M7 pairs every 10.8 um, as the eighth routing
     - 8.52%
     - 5.92%
   * - M7 pairs every 5.4 um, VDD_SW on the centre line
     - 7.80%
     - not run
   * - M7 pairs every 2.7 um, the pair astride the centre line (committed)
     - 6.50%
     - 3.89%
   * - M9 straps three times over the partition (2.0 um, 3 um apart)
     - 8.05%
     - not run
   * - Bumps over the partition in the other phase (VDD_SW at x = 60, 140 and 220 um), M7 every 10.8 um
     - 5.00%
     - 8.38%
   * - The same, M7 pairs every 2.7 um astride the centre line
     - 2.36%
     - 5.73%
   * - The same, M7 pairs every 2.7 um with VDD_SW on the centre line
     - 1.78%
     - 5.95%

M7 may not be wider than 0.544 um (its width table), and M8 and M9 not wider than 2.0 um. A denser M8 with 2.0 um
VDD_SW and 1.0 um VSS straps every 5.0 um stopped pdngen (``PDN-0179``, channels on M7 for VSS) and was not read.

The committed change draws the top's M7 straps over the partition in pairs every 2.7 um, one pair astride the
centre line, in ``flow/iecc/grid_repair.tcl``, which runs in the repair on global routes ahead of detailed routing.
M7 carried 13.6 mm of the eighth routing's 874 mm of signal wire. The bump phase was left as it is: a VDD_SW bump at
the centre takes the VSS bump that the partition's ground current needs there, and VSS then reads worse than now.
The figures say that the top's 1.8% is out of reach for both rails while the partition's current enters on one line
and only M8 and the partition's pins carry it sideways; the partition's own M6 pins (wider or more of them) and
the bump phase are the next levers, and neither was tried.

The tree's hold cells in the M5 trial
-------------------------------------

The eighth routing's trial with M5 straps every 5.4 um left 1,685 hold cells after the tree, against 5,854 on the
committed grid, and the cause was not read then. Both tree logs show the same repair: 5,228 and 5,323 endpoints with
hold misses, almost all scan inputs, a total of -82.6 and -80.0 ns, and the same one endpoint left over on the
divided clock's flop (-219.2 and -240.1 ps). The cells added 2.5% and 2.6% of area: the trial's repair chose larger
delay cells, not fewer delays. The count is no sign that the wider strap pitch eases hold.

Hold repair on global routes
----------------------------

The route stage's repair on global routes gave the eighth routing's figures again (the M7 straps are drawn after
it): setup -57.2 ps and hold -249.5 ps before it, -68.5 ps and +1.2 ps after it. Of its 393 cells, five stand on
the divider's scan input behind the buffer of its own (from -161.1 ps); the others met the 5 ps margin on endpoints
whose slack lay between 0 and 5 ps, which is why the repair's total stayed at the one endpoint's figure while it
added them.

Top: route to the router's end
------------------------------

``make route-iecc PARTITION_STAGE= NUM_CORES=7 ROUTE_CORES_iecc=15`` (commit 90ac8fd) reran only the route stage
from the eighth routing's global routes and took 14,727 s: the repair on global routes and pin access about 10
minutes, the detailed router 3 h 57 min on 15 threads (peak 41.1 GB). Its violations after each iteration:

.. list-table::
   :header-rows: 1

   * - Iterations
     - Violations
     - Time of each
   * - 0, 1, 2
     - 52,942, 12,716, 9,842
     - 22, 34 and 32 min
   * - 3, 4
     - 707, 100
     - 21 and 9 min
   * - 5 to 9
     - 40, 27, 21, 21, 16
     - 2 to 17 min
   * - 10 to 63
     - 15 to 22, and 15 from the 18th on
     - 1 to 6 min

The first iteration's pattern equals the eighth routing's (52,945 there), so the M7 straps over the partition cost
the router nothing. 871,712 um of wire (M2 173,597, M3 261,156, M4 205,052, M5 104,201, M6 113,388, M7 14,315) and
1,087,026 vias.

The 15 that remain are all M2 spacing to the keep-out's routing obstruction, on its west edge (x = 201.84 um, four
nets) and its east edge (x = 216.92 um, eleven clock nets of ``u_check_sequencer.writes``), each 13 nm wide. The
floorplan draws the cell blockage and the M1 to M4 obstructions on the same box, so cells abut the obstruction and
their pins' M2 access has no room for the spacing. A cell blockage one site wider than the obstruction on each side
is the likely cure; it was not tried. The obstruction is not drawn in the GDS, so the kit's deck does not see these.

Top: finish and sign-off
------------------------

``make final-iecc`` with the same arguments took 280 s. ``signoff run signoff/iecc.toml -j 10 --record`` (the
configuration of commit 79edf77, which counts power over the bench's peak phase, 100 to 9,090 ns) took 28 minutes
and said SIGNOFF FAIL with 22 checks passing. LVS and DRC failed only on their pending rows, under which nothing
failed any more: the GDS's metal traced to the cells' pins without a short or open, and the kit's deck ran on 84 of
the die's 420 windows with no marker outside the 18 rules that stock blocks break too. The rows are removed.
``signoff run signoff/iecc.toml --only lvs,drc -j 4`` on the same layout with the rows removed: both pass (LVS 7 of 7
items, DRC 3 of 3).

.. list-table::
   :header-rows: 1

   * - Check
     - Eighth routing (one router iteration)
     - Ninth routing (router's end)
   * - routing
     - 47,589
     - 15, all M2 spacing to the keep-out's obstruction
   * - lvs
     - 2,214 shorts
     - passes
   * - drc
     - 1,972 markers of 20 rules on 84 windows
     - passes on 84 windows
   * - setup, func_on, SS
     - -95.6 ps, 167 endpoints
     - -97.4 ps, 174 endpoints (``dp_rd_tag[5]`` into ``pending.stage_line[19]``)
   * - output setup
     - -4.2 ps at ``scan_out[14]``
     - -6.4 ps at ``scan_out[14]``
   * - hold, SS / TT / FF
     - -10.3 / -9.4 / -10.2 ps
     - -12.2 / -10.3 / -12.8 ps (``s_axil_rdata`` at SS and TT; a scan input at FF, ``s_axil_rdata`` -10.8 ps)
   * - scan_shift, SS
     - removal -52.3, hold -95.3, output hold -75.5 ps
     - removal -54.8, hold -95.5, output hold -75.0 ps
   * - slew, SS
     - 383 pins
     - 447 pins (worst 398 ps at ``pending.entries[15].word_gate.gate/ENA``)
   * - clock slew, TT
     - 105.7 ps on 56 pins
     - 107.1 ps on 34 pins
   * - port skew, SS
     - 299 of 1,778
     - 231 of 1,778
   * - drop VDD / VSS / VDD_SW
     - 4.24% / 5.91% / 8.51%
     - 4.24% / 3.93% / 6.50%
   * - power
     - 100.4 mW (whole bench run)
     - 109.4 mW (peak phase)

The drop figures equal the estimate's to within 0.04 points, so ``flow/iecc/grid_estimate.tcl`` can weigh the next
grid change on this database before a run.

Top: the project's checks
-------------------------

``make gatesim gatesim-broken measure measure-faults bumps-fault-iecc`` on the ninth routing's final netlists and
sign-off output:

* Scan shift through all 16 chains (up to 1,101 flops at the top, 685 in the partition), the power-down and
  power-up run (56 reads, 729 cycles off with reads in flight, no mismatch) and the reset runs pass; each broken
  input was caught.
* Flat timing of both levels with the flow's SPEF: setup -105.8 ps at SS (-91.5 ps into a partition input, output
  setup -26.1 ps), hold -12.2 ps at SS and -12.9 ps at FF; it fails, as in the eighth routing (-103.2 ps, -10.3 ps).
* Port skew: 230 of 1,767 ``clk`` port registers of ``iecc`` outside the 55.6 ps window at SS, 4 at FF; fails.
* IR drop at 1.25 times the peak workload over both levels: VDD 5.31%, VDD_SW 8.43% and VSS 5.25% against 3%
  (eighth routing: 5.31%, 10.94% and 7.72%); fails.
* Vt mix 10.53% SLVT of 92,738 logic cells and utilization 54.10% pass, as before: the route changes no cell.
* Each measure, and the bump list generator, rejected its broken input.

Next
----

* The keep-out's cell blockage one site wider than its routing obstruction, to clear the 15 markers.
* A placement region for the pending table beside the east band, as the plan has it, against the ``dp_rd_tag``
  paths; judged at placement and global route.
* The partition's M6 supply pins wider or denser, and M8 and M9 denser for VDD at the register files, weighed with
  ``flow/iecc/grid_estimate.tcl`` before a run.
* The route takes four hours on 15 threads, so each of these must be judged before global routing and the route
  started first.
