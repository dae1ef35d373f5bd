=================
Integration notes
=================

These notes are for the chip team that places the four copies of ``iecc``, one per DDR4 channel. The ports, registers
and protocols are specified in the interface specification, and the design in the design specification. This page
lists what you must provide around the block and what you receive.

Supplies and power domains
==========================

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Supply
     - Voltage
     - Use
   * - VDD
     - 0.7 V
     - always-on supply of everything except the check-line cache
   * - VDD_SW
     - 0.7 V
     - switched supply of the ``check_cache`` partition, switched on the board
   * - VSS
     - 0 V
     - common ground, joined in metal across the partition edge

The UPF (``upf/iecc.upf``) has two power domains: the top domain on VDD and VSS, and the ``check_cache`` instance on
VDD_SW and VSS. It has no power switch, because VDD_SW is switched off chip. VDD_SW must be on for test.

Bumps lie on a 40 um grid starting 20 um from the block's lower-left corner. Those over the partition strip along the
north edge carry VDD_SW and VSS, and the rest carry VDD and VSS. The IR-drop limit of 3% at 1.25 times peak load is
met within the block as 1.8% at the top level and 0.6% in the partition, both at the workload's own power. Your drop
outside the block comes on top of that.

Clamps
======

Every partition output that the top uses passes an AND gate on the always-on side, so it reads 0 while the clamps are
closed. The clamp enable comes from the block's power control, and ``test_mode`` opens the clamps. With VDD_SW off, no
output of ``iecc`` is unknown, and reads keep working without the cache.

The board's power controller drives the handshake ``pwr_off_req``, ``pwr_off_ack`` and ``pwr_on_good`` on ``clk``. It
may switch VDD_SW off only while ``pwr_off_ack`` is 1, and it must keep ``pwr_on_good`` at 1 whenever ``pwr_off_ack``
is 0. If one switch serves all four channels, wait for all four acknowledges before switching.

Scheduler and data path
=======================

The block relies on the contract given in the interface specification. In short, your scheduler and data path must
do the following.

* Complete commands to one 64-byte address in the order in which they were accepted, across ``sch_rd`` and
  ``sch_wr``, and turn a check command into a masked write of its lane.
* Return both beats of a read command on consecutive cycles, beat 0 first, with the tag unchanged. ``dp_rd`` has no
  ready.
* Accept commands without waiting for their ``dp_wd`` beats, and without making one command port wait for the other.
* Be reset together with ``rst_n``, and return nothing after it for commands accepted before it.

Clocks and the AXI4-Lite phase
==============================

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 1.111 ns
     - your core clock at 900 MHz
   * - ``axi_clk``
     - 2.222 ns
     - divided by 2 inside the block, rising edges on ``clk`` rising edges
   * - ``scan_clk``
     - 10.0 ns
     - tester clock, asynchronous to both

The AXI4-Lite port runs on ``axi_clk``, which does not leave the block. ``s_axil_phase`` toggles right after every
``axi_clk`` rising edge, so the ``clk`` edges at which its value changes are the ``axi_clk`` rising edges. Run your
AXI4-Lite master on ``clk`` and let it drive and sample the port only at those edges. Port inputs must arrive within
1,000 ps of the ``axi_clk`` edge.

While ``rst_n`` is in reset, ``axi_clk`` stops and ``s_axil_phase`` does not change, so a master that follows the
phase pauses. ``rst_n`` also clears the AXI4-Lite bus state, and ``s_axil_aresetn`` clears only the bus state, while
``s_axil_phase`` keeps toggling. Reset your AXI4-Lite master whenever you assert either of them.

Both resets are asserted asynchronously and released through synchronizers inside the block, so you may drive them
from any reset source.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock
   * - functional
     - 0
     - 0
     - ``clk``
   * - shift
     - 1
     - 1
     - ``scan_clk`` on every flop
   * - capture
     - 1
     - 0
     - ``scan_clk`` on every flop

There are 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, and chains 14 and 15 pass through the partition.
Shift is timed at 100 MHz with a 4.0 ns budget on every scan port. Capture is not timed at speed.

Hand-off views
==============

``make views`` writes the views of both levels into ``build/views``, one folder per level, from the final layout of
each. It takes the drop maps from each level's sign-off run in ``build/signoff``, so run ``make signoff`` first.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - View
     - Files
     - Contents
   * - GDS
     - ``iecc/iecc.gds``, ``check_cache/check_cache.gds``
     - layout, ASAP7 layers. The top's has ``check_cache`` merged.
   * - LEF
     - ``iecc/iecc.lef``, ``check_cache/check_cache.lef``
     - abstract: outline, pins on their edges and layers, keep-out, and obstructions on M1 to M7. M8 and M9 carry the
       block's power straps and bumps.
   * - Liberty
     - ``LEVEL/LEVEL_slow.lib``, ``_fast.lib``, ``_typ.lib``
     - timing model at the slow (SS, 0.63 V, 100 C), fast and typical corners
   * - Netlist
     - ``LEVEL/LEVEL.v``
     - final Verilog netlist, with scan
   * - SPEF
     - ``LEVEL/LEVEL.spef``
     - parasitics of the final layout. ASAP7 has one set of extraction rules, so one file serves every corner.
   * - SDC
     - ``LEVEL/LEVEL_MODE_CORNER.sdc``
     - constraints of each mode at each corner: ``func_on``, ``func_off`` and ``scan_shift`` for ``iecc``,
       ``func_on`` and ``scan_shift`` for ``check_cache``, each at ``slow``, ``fast`` and ``typ``
   * - UPF
     - ``upf/iecc.upf``
     - power intent of the top, with the partition's switched domain and its clamps
   * - Drop maps
     - ``iecc/drop/VDD.voltage.csv``, ``VDD_SW.voltage.csv``, ``VSS.voltage.csv``; ``check_cache/drop/VDD_SW.voltage.csv``,
       ``VSS.voltage.csv``
     - static IR drop from the sign-off run on the same layout: the voltage at each instance's pin on that supply,
       with its layer and location, at the workload's power. The partition's drop adds to the top's on VDD_SW and
       VSS.

Each SDC is written by OpenROAD's ``write_sdc`` from a session that reads the mode's constraints as sign-off does,
on the final layout with its Liberty and SPEF at that corner. The project's constraints budget each port from the
mean clock arrival at the registers, which needs sign-off's Tcl. In the written file these budgets are plain
``set_input_delay`` and ``set_output_delay`` commands with the ``-reference_pin`` of the register that was chosen on
this layout. The choice can differ between corners, so each corner has a file of its own. Read it after the
corner's Liberty, the netlist and the SPEF, and source nothing else. The file propagates the clocks itself.

``make views`` checks every written file in a fresh ``sta`` session that reads only the Liberty, the netlist, the SPEF
and that file. The target fails unless the session gives the same worst and total setup and hold slack, and the
same worst setup and hold slack through every port, as the session that read the project's constraints. It also
fails if the file sources other Tcl. Its last step shows the check failing on a file with one ``set_input_delay``
line removed.

Two settings of the timer need care:

* OpenSTA times paths through the set and clear pins of a register, such as the reset synchronizers' when the reset
  is asserted, only while ``sta_preset_clear_arcs_enabled`` is 1. Where a mode's constraints set it, OpenROAD's
  ``write_sdc`` writes ``set sta_preset_clear_arcs_enabled 1`` among the design rules near the end of the file, and
  OpenSTA takes it as part of the SDC. Another timer ignores that line, so turn on its own setting for preset and
  clear arcs, or the reset assertion through the synchronizers is not timed.
* The sessions read the kit's sequential Liberty with the condition taken off the clock gates' falling arc, as
  sign-off does. With the stock condition no rising clock edge passes a gate whose test enable is held at 1, so in
  ``scan_shift`` the registers behind the clock gates are not timed. Make the same change, or your ``scan_shift``
  figures will differ.

Each Liberty model is written in a session with its corner alone and from constraints without a driving cell on the
clock ports, because the model would otherwise carry the clock driver's delay (about 25 ps) in every arc. The models
leave out paths inside the partition. For flat timing, read each level's netlist and link the top, then read each
level's SPEF, the partition's under its instance.
