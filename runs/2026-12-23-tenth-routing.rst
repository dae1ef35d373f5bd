The keep-out's wider cell blockage, repair margins for the routes and for scan shift, and midway straps
=======================================================================================================

This record covers a placement trial with a region for the pending table, which was dropped, and the tenth routing
of the top: the keep-out's cell blockage a site wider than its routing obstruction (commit 48df494), the repair on
global routes with hold, slew and capacitance margins and a second hold pass in scan shift (commit 48df494), and
VDD and VSS straps on M8 and M9 midway between the floorplan's (commit c39da87), weighed with the design-time drop
estimate. The detailed route was still running when this record was written; its finish and sign-off are not run
here. The partition is the eighth routing's. Threads: 7 for the top's stages up to
global routing and for the trial, 15 for the route stage.

Placement trials
----------------

Two builds ran side by side from the same sources, each on 7 threads, and were compared at the tree, where the
flow's setup repair reports on placement parasitics:

* A: the keep-out's cell blockage one site (0.054 um) wider on its west and east edges than the M1 to M4
  obstruction (``flow/iecc/floorplan.tcl``).
* B: A, and the pending table's 2,216 named cells (804 um2) held in a region of 19.9 x 65.6 um between the
  keep-out and the east band (x = 217.57 to 237.49 um, y = 20.25 to 85.86 um), as the plan places that table.

B's first run stopped in detailed placement (``DPL-0008``, region check failed on 135 cells): the region's edges were
off the site grid, and the legalizer put cells a few nanometres across its east edge. With the edges on the site and
row grid it placed, and the tree's setup repair read:

.. list-table::
   :header-rows: 1

   * - Build
     - Setup before the tree's repair
     - Setup after it
     - Failing endpoints after it
   * - A (no region)
     - -360.1 ps, 94 endpoints
     - -23.1 ps
     - 15
   * - B (region)
     - -533.1 ps, 374 endpoints
     - -134.5 ps
     - 204

In B the pending table's ``stage_line`` registers led the repair's log (76 of its lines name them, against 11 in
A): the region holds the flops, but the select logic between ``dp_rd_tag`` and them is anonymous after synthesis and
was kept out of the region (no other cell stood inside it after legalization), so it stretches between the region
and the tag decode. The region was dropped and B stopped before
global routing; A went on. The cycle-0 select from ``dp_rd_tag`` stays the setup limit, and the next lever there is
the RTL's select, not the placement.

Top: tree and global route (build A)
------------------------------------

Floorplan 70 s, global placement 131 s, detailed placement 80 s. The tree stage (1,049 s) ended its setup repair at
-23.1 ps (15 endpoints, ``u_check_sequencer.bank_read_valid``) and its hold repair with 165 cells and one endpoint
left at -231.0 ps, the divider's scan input (``u_ecc_codec.syndrome_data[241]/SI``) behind the ``dont_touch`` net,
as before. Global routing took 665 s and ended without overflow after 17 extra iterations (the ninth routing's
global routes needed 9), with 1,044,891 um of wire (M2 51.46%, M3 48.14%, M4 45.02%, M5 27.62%, M6 37.53%,
M7 4.73%).

Top: repair on global routes
----------------------------

``flow/iecc/grt_repair.tcl`` (commit 48df494) took 1,566 s:

* Before it: setup -202.1 ps, hold -243.5 ps on global routes.
* Slew and capacitance repair to three quarters of their limits found 499 slew and 6 capacitance misses, resized
  162 cells and added 834 buffers on 417 nets (45 s). The ninth routing's repair at the full limits had found 128
  slew misses.
* Setup repair on the worst tenth of 72 failing endpoints ended at -5.9 ps (4 endpoints,
  ``u_check_sequencer.bank_read_row[4]``).
* 247 nets split for 422 hold endpoints; hold repair with a 15 ps margin, and 23 ps more between ``clk`` and
  ``axi_clk``, found 5,417 endpoints and added 2,953 cells (+2.3% area, 1,280 s), ending at +15.0 ps. The ninth
  routing's repair at 5 ps had added 393.
* The pass in scan shift found 8 endpoints (worst -71.5 ps at the output ``s_axil_awready``) and added 12 cells,
  ending at +15.0 ps.
* After legalization (largest move 53.0 um, 88,649 cells) and the incremental global route: setup -32.2 ps and
  hold -15.8 ps with the functional setting restored. The shift budgets stay in the session (see the script), and
  the path of that -15.8 ps was not read.

Top: grid over the register files and the partition
---------------------------------------------------

The ninth routing's drop maps, read with ``flow/iecc/grid_estimate.tcl`` on its final database and the peak phase's
power (estimates), put the worst VDD and VSS points at the reorder register files, in a band of 3 to 4% over
x = 40 to 100 um and y = 0 to 50 um between the bumps, and the worst VDD_SW point on the partition's centre line.
The committed grid, drawn again by the estimate, read VDD 4.28%, VSS 3.89% and VDD_SW 6.50%.

.. list-table::
   :header-rows: 1

   * - Grid change (drawn again on the ninth routing's database)
     - VDD
     - VSS
     - VDD_SW
   * - VDD and VSS straps of 1.6 um on M8 and M9 midway between the floorplan's, outside the partition
       (committed, c39da87)
     - 2.79%
     - 3.16%
     - 6.50%
   * - The same, and over the partition M8 straps of 0.46 um with 0.04 um gaps, one VSS to three VDD_SW
     - 2.80%
     - 3.63%
     - 3.82%
   * - The same with one VSS to one VDD_SW
     - 2.80%
     - 2.70%
     - 4.86%
   * - The same with two VSS to three VDD_SW
     - 2.80%
     - 3.04%
     - 4.54%
   * - Over the partition M8 straps of 2.0 um with 1.0 um gaps, one VSS to three, two or one VDD_SW
     - not run
     - 4.24%, 3.83%, 3.18%
     - the estimate stopped (PSM-0069): the M9 bump landings at y = 94 um lost their M8 strap
   * - Separate M8 patterns for VSS and VDD_SW over the partition, at any width
     - not read
     - pdngen stopped (PDN-0179, a channel on M7)
     - not read

The narrow M8 straps meet the LEF's spacing table, but the kit's DRC deck asks 1.0 um between M8 shapes wherever
one of them has an edge of 1.0 um or more (``M8.S.8``), which any long strap has, so they were not taken. Setting
M8's resistance near zero read 1.26% on VDD_SW and 1.34% on VSS: over the partition, M8 still carries most of the
drop on both nets, and within the deck's spacing it can gain little more. The VDD peak left at the register file
(2.79%) lies in its own pins and M5 and M6, which this repair does not draw.

Top: detailed route
-------------------

``make route-iecc PARTITION_STAGE= NUM_CORES=7 ROUTE_CORES_iecc=15`` (commit c39da87) started at 02:48 UTC on
build A's global routes. The detailed router's violations after each iteration, with each iteration's time:

.. list-table::
   :header-rows: 1

   * - Iterations
     - Violations
     - Time of each
   * - 0, 1, 2
     - 67,066, 18,063, 14,469
     - 26, 42 and 34 min
   * - 3, 4, 5
     - 1,822, 446, 162
     - 25, 14 and 9 min
   * - 6 to 11
     - 117, 57, 18, 14, 13, 13
     - 2 to 15 min

The first iteration left 27% more violations than the ninth routing's (52,942), and the first three iterations took
102 minutes against 88: the repair on global routes added 3,799 cells (2,953 hold buffers, 834 slew buffers and 12
in scan shift) where the ninth routing's added 638 (393 and 245). The router's report after iteration 8
holds one marker at the keep-out's west edge (M2 at x = 201.84 um, y = 63.13 um), where the ninth routing ended
with four there and eleven on the east edge; the east edge holds none in that report. Its other 17 markers lie in
the sequencer's rows and the west band (metal spacing, end-of-line keep-out, one short on M4 at x = 159.11 um).

This record was written while the router ran iteration 12 (counting from 0, as above), with 13 violations after
iteration 11. Its finish, fill, GDS and
sign-off are not run here, so the top's sign-off figures remain those of the ninth routing. The route, if it ends,
is the next run to read.

Next
----

* Finish and sign off the tenth routing's route: whether the margins on global routes close hold at SS and FF, the
  scan-shift misses and the slew misses on detailed routes, and what the midway straps give at sign-off.
* The cycle-0 select from ``dp_rd_tag`` into ``pending.stage_line``: a region for the table's registers made it
  worse, so the lever is the select itself in the RTL, which needs a report line after the freeze (the ninth
  routing's -97.4 ps is one).
* VDD_SW: within the deck's 1.0 um M8 spacing, the top's grid over the partition gains little; the partition's own
  M6 supply pins (more of them, or wider) and the bump phase stay the levers.

That route ended with its machine before its finish. The same sources were built again from an empty build folder,
with the router stopped after iteration 8, and signed off: see ``runs/2026-12-23-tenth-routing-rebuilt.rst``.
