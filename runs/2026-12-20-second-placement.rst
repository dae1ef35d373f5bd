Second placement
================

The RTL of commit b10ffeb reads the slot table in cycle 0 and registers the partition's bank address, registers
error events before the shared block read, and feeds the dispatch comparators from a register (see the first
placement record). Both levels were synthesized and placed again, and the top level then went through the flow's
post-placement timing repair (``make repair-place-iecc``). The run that gives the figures below is at commit a9b3b12,
after the flow fixes described below.

Results
-------

Timing is at the slow corner in ``func_on``, with the sign-off constraints, ideal clocks and placement parasitics
(``make timing-iecc``, ``make timing-check_cache TIMING_STAGE=3_place``). Hold is over the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Cells
     - SLVT share
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - check_cache, placed
     - 7,780
     - 13.4%
     - -46.9
     - -0.44
     - -16.8
   * - iecc, placed
     - 71,785
     - 9.9%
     - -129 before repair
     - n/a
     - n/a
   * - iecc, placed and repaired
     - 71,824
     - 9.8%
     - -51.1
     - -0.08
     - 0.0

Both levels are within 5% of the 1,111 ps period (-56 ps). The worst paths at ``iecc`` now start at the ``dp_rd_tag``
pins, whose 500 ps input delay leaves the cycle-0 slot read about 570 ps::

    -48.4  dp_rd_tag[2] -> u_check_sequencer.bank_read_valid
    -22.1  dp_rd_tag[4] -> u_check_sequencer.bank_read_row[4]
    -13.4  dp_rd_tag[4] -> u_check_sequencer.bank_read_row[3]

(These three lines are from the repaired database of commit a0e586b, whose WNS was -48.4 ps; the final run at
a9b3b12 moved the keep-out by a fraction of a row and ended at -51.1 ps on the same kind of path.)

The partition's worst path is its own share of the same trip, from the ``bank_read_lane`` pin to the bank address
(-46.9 ps); one ECO round closed it on the first placement's database.

Starting utilization at ``iecc`` is 54.1% (cells 9,672 um2, macros and partition 10,846 um2, core 37,923 um2) and
59.0% placed, on a die of 277.56 x 139.86 um.

Flow faults found on the way
----------------------------

* Detailed placement stopped with ``DPL-0033`` (28 tap cells off their rows). The tap cells of one column had been
  placed inside the keep-out's hard blockage for this die size. A hook after tap insertion (``flow/iecc/taps.tcl``)
  removes them; the neighbouring columns stand 25 um apart.
* The floorplan check then found 636 supply pins open on the buffers that timing repair added after placement.
  The repair step now connects them (``POST_REPAIR_TIMING_POST_PLACE_TCL``).
* A clean-checkout CI run then failed the floorplan check on one tap cell beside the keep-out, whose upper edge had
  been snapped onto a row boundary, so that the M1 obstruction cut the rail of the row above. The keep-out's lower
  and upper edges now lie in the middle of a row. The floorplan check passes on the final database.

The floorplan check (``scripts/check_floorplan.tcl``) was seen to fail on bad inputs before it was trusted: a copy of
the placed database with ``fe_req_valid`` moved to the east edge failed ``pin_sides``, and settings with
``MAX_ROUTING_LAYER`` at M8 and without ``DFFHQx4`` in the don't-use list failed ``routing_setting`` and
``scan_dont_use``. The constraint check (``scripts/check_constraints.tcl``) failed on an SDC naming a port that does
not exist (STA-0366).

Not done in this run: clock trees, routing and the scan chains.
