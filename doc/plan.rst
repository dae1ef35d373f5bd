==================================
CUTWORK-IECC design specification
==================================

CUTWORK-IECC is the inline-ECC read sequencer of one DDR4-3200 channel. It sits between the channel's front end and
its scheduler and data path, and the SoC has four copies of it, one per channel. The channel has no ECC devices of
its own. Instead, a reserved ninth of the DRAM holds one SEC-DED check byte for every 64-bit data word, so one
64-byte check line covers 512 bytes of data.

For each read, the block finds the check word of the block being read, either in its check-line cache or by reading
the check line from DRAM ahead of the data. Every returning data beat is forwarded to the front end before it is
decoded. When the decoder then finds a correctable error, the beat is recalled and sent again corrected. A beat with
an uncorrectable error is marked poisoned. For each write, the block encodes the check bytes and sends a data write
and a masked check write. Reads and writes each move one 256-bit beat per cycle at 900 MHz, which is 28.8 GB/s
against the channel's 25.6 GB/s.

The block is built in ASAP7 and is timed at the slow corner (SS, 0.63 V, 100 C), with hold also at the fast corner. The check-line cache is a
hardened partition on its own supply, VDD_SW, which the board switches off in products that run without inline ECC
and in deep sleep. Everything else runs on VDD.

This document describes how the block is built. What you see at its ports and registers, with every number that
verification needs, is in the interface specification. Integration notes for the chip team are in a document of
their own.

.. list-table:: Levels, clocks and modes
   :header-rows: 1
   :widths: 22 22 56

   * - Item
     - Name
     - Notes
   * - Top level
     - ``iecc``
     - supplies VDD and VSS, with VDD_SW straps over the partition
   * - Hardened partition
     - ``check_cache``
     - supplies VDD_SW and VSS only
   * - Core clock
     - ``clk``
     - input port, 1.111 ns
   * - AXI4-Lite clock
     - ``axi_clk``
     - generated inside ``iecc`` from ``clk``, divided by 2
   * - Scan clock
     - ``scan_clk``
     - input port, 10.0 ns, asynchronous to both
   * - Modes at ``iecc``
     - ``func_on``, ``func_off``, ``scan_shift``
     - ``func_off`` has VDD_SW off and every clamp active
   * - Modes at ``check_cache``
     - ``func_on``, ``scan_shift``
     - the partition is not timed while it is off

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 18 12 40 12

   * - Unit
     - Module
     - Level
     - Contents
     - Cells
   * - Request mapper
     - ``request_mapper``
     - iecc
     - request and write-data inputs, check-line address and lane, check-region refusal, hazard lookup
     - 1,000 (estimate)
   * - Check-first sequencer
     - ``check_sequencer``
     - iecc
     - pending table, 64-entry slot table with block addresses, hit queue, 8 write entries and the write-data FIFO,
       miss merging, line pins, arbiters for ``sch_rd`` and ``sch_wr``, the check-word register of the return path
     - 53,000 (synthesized)
   * - Check-line cache
     - ``check_cache``
     - check_cache
     - tag macro, eight data banks, valid and LRU flops, lookup pipeline, fill unit, bank write queue, return-path
       word select
     - 5,800 (synthesized)
   * - Codec
     - ``ecc_codec``
     - iecc
     - four ``secded_decoder`` and four ``secded_encoder`` instances on each 256-bit beat
     - 2,900 (synthesized)
   * - Reorder buffer
     - ``reorder_buffer``
     - iecc
     - four two-port macros, per-ID order, bypass, response and status stages, recall window, load log and replay
       queue
     - 10,700 (synthesized)
   * - Registers
     - ``csr_axil``
     - iecc
     - AXI4-Lite slave, enables, check base, error counters, last error
     - 750 (synthesized)
   * - Power control
     - ``power_control``
     - iecc
     - VDD_SW sequencer, clamp enable, partition reset
     - 300 (estimate)
   * - Wrappers
     - ``clamp``, ``clock_gate``, ``clock_mux``, ``synchronizer``, ``clock_divider``, ``sram_*``
     - both
     - kit cells and macros
     -

Synthesized counts are from the first synthesis of each unit, the sequencer's from a synthesis of the sequencer alone
with the top level's settings at the pending table size given under `Sizing`_. The partition count is after mapping to
the kit's cells, 6,664 with generic mapping. The other counts are estimates.

Read path
=========

A request is accepted only when a read slot, a pending entry and a write entry are free, whichever kind it is, so
that ``fe_req_ready`` does not depend on the request. The mapper registers each request with the ECC enable, the
cache state and the check base of its acceptance. With ECC enabled, it computes the check-line address and lane from
that base and starts a tag lookup with the set (``addr[15:9]``) and the tag (``addr[39:16]``). The lookup reads
the tag macro in its first cycle, compares both ways in the second and presents hit and way in the third. The valid
and LRU bits of all 128 sets are 384 flops in the partition, so a lookup never writes the macro. Valid bits are read
in the compare cycle, so a lookup never hits a way that a fill cleared as its victim while the tags were read. A read
hit updates LRU, and a write hit does not.

The sequencer takes the requests with their lookup results one per cycle in acceptance order. A request that arrives in
the hold cycle waits in a park register. The searches that form a request's masks read its block from a register
(``query_block``), loaded a cycle ahead from the park register or the mapper's compare stage, so that the park select
stays off the compares. On a hit, the slot records way, set and lane, the line is pinned, and the data read goes to
``sch_rd``. On a miss, the read's pending entry either merges with the active leader of its check line or becomes a
leader and sends a check read. A read can still merge in cycle 0 of the leader's first returning beat, because the
words are captured in cycle 1 by the registered leader index. From cycle 1 on, a new miss no longer merges with that
leader. Each pending entry stores its data line (``addr[39:9]``) for merging and the fill, and its check-line address,
which the check read sends unchanged. A check read carries tag bit 6 set and the leader's index in bits 5 to 0, and a
data read carries its slot.

When the check line returns, the leader named by the tag and the entries merged with it capture their 64-bit words
from the beat that carries their lanes. Other leaders of the same line wait for their own check lines. Each entry
keeps its word until its data has been decoded, so a miss never depends on the cache. The entries then send their data
reads. The line is also handed to the partition as a fill when the cache is usable and the fill is installable (see
`Ordering rules`_), and the fill unit was ready at the first beat. Otherwise the fill is dropped.

While ECC is disabled, every pending entry and every request still in the mapper or the park register is marked
stale. A stale request does not look up, because the cache is invalidated and can refill under a new base. A stale
leader takes no merges, and its line goes to the entries waiting on it but is never installed. Its check read and
check words still follow the mapping of its acceptance.

The return path takes a beat in every cycle, because ``dp_rd`` has no ready. Cycle 0 is the cycle in which a beat is
on the ``dp_rd`` pins.

.. list-table::
   :header-rows: 1
   :widths: 6 30 40 24

   * - Cycle
     - Forward path (reorder buffer)
     - Check path (sequencer and partition)
     - Codec
   * - 0
     - beat on the ``dp_rd`` pins
     - data read: slot table read by the tag from the pins through a one-hot decode, and ``bank_read_valid``, lane, row
       and beat registered at the end of the cycle. Check read: the return is accepted, and its line and leader are
       registered.
     -
   * - 1
     - input register ``rd1``, whose data goes to the sequencer
     - data read: the bank address leaves its flops for the partition, whose bank samples it at the end of the cycle.
       On a miss the pending entry is read with the registered slot. Check read: each pending entry compares its leader
       index with the registered leader and captures its word, and the beat goes out as a fill beat, with
       ``fill_set`` and ``fill_tag`` from flops.
     -
   * - 2
     - middle register ``rd2``, bypass decision, decode data register ``dec3`` loaded
     - bank word out, word select, clamp, or the pending word half on a miss. Check register ``chk3`` (32 bits)
       loaded with the codec side band.
     -
   * - 3
     - a bypassed raw beat in the ``fe_rsp`` output register
     -
     - syndromes registered
   * - 4
     -
     -
     - correction and classification. ``detect`` leaves combinationally and is registered at the end of the cycle.
   * - 5
     - ``fe_sts`` for a beat transferred in cycle 3. Hold, if a correctable error was found. Corrected beat written to
       the reorder macros.
     - the hold freezes allocation and release of slots and pending entries. Check words are still captured.
     - decode outputs valid

The slot table is read in cycle 0 so that its 64-way select stays out of the cycle that crosses to the banks. The
read sees the slot state of cycle 0, with a decode in that cycle counted as done. An allocation, a release or a
data-read acceptance in the same cycle cannot meet a beat that is used, because allocation needs a free slot, a
release comes only after both beats are decoded, and the data path returns a beat only after its command was
accepted.

A beat of an ECC-on read that holds an error is registered as an error event at the end of cycle 5. In cycle 6 the
event takes the slot table's block read, which it shares with the data-read pick of ``sch_rd``, to find the beat's
address, and the pick waits that cycle. ``error_valid`` reaches ``csr_axil`` in cycle 7. A slot cannot be reused before
its address is read, since it is released no earlier than its decode and the free-slot choice takes one more cycle.

The sequencer owns ``chk3``. The reorder buffer owns ``rd1``, ``rd2``, ``dec3`` and the output register. The codec's
first register is the syndrome register. A side band of 9 bits travels with each beat through the codec: bypassed,
ECC off, slot and beat. For an ECC-off beat the codec's ``decode_enable_in`` is 0, which forces the syndrome to zero,
so the beat passes unchanged with CLEAN.

A beat takes the bypass when it is a data beat, it may be delivered in per-ID order, the output register is empty or
transferring, no drain beat is staged or loading and no hold is active. A beat that cannot take the bypass waits in the
reorder macros and leaves later, already corrected. The drain reads one beat at a time from the macros, and it has
priority over the bypass. Refused beats need no macro read.

Write path
==========

A write takes one of the sequencer's 8 write entries. At acceptance it records the older reads of its block that have
not had their data read accepted (accept mask) or not been decoded yet (decode mask). With ECC enabled, it also starts
a write lookup.

The write's two beats arrive on ``fe_wd`` in request order. The encoders form the eight check bytes of the 64-byte
block, which together are one 64-bit bank word. Once both beats are in, the write sends its data command and then its
check command on ``sch_wr``, in request order with all other writes. The check command carries the check word and its
lane inline, and the data path turns it into a masked write of the check line. The two data beats follow on ``dp_wd``
after the data command has been accepted. The write response is returned once both commands have been accepted.

The cache is write-through and never allocates on a write. On a write hit the new word is handed to the partition's
bank write queue, where it overwrites the bank word. No line in VDD_SW is ever dirty, so power-down needs no flush.
With ECC disabled, a write sends its data command alone.

A write entry is freed when its commands have been accepted, its last ``dp_wd`` beat and its response have been loaded
into their output registers, and its word, after a hit, has been written into the bank or dropped. Younger reads of its
block wait on the entry (rule 2).

Ordering rules
==============

The scheduler completes commands to one 64-byte address in the order in which it accepted them, across ``sch_rd`` and
``sch_wr``. The block sends commands so that this order matches the front end's order, and so that every check word
used at decode belongs to the data that was read. The rules below include the amendments that the design review and
the protocol models required.

1. A write to block X sends its commands only after every older read of X has had its data read accepted (accept
   mask). Its bank-word update waits further, until those reads have been decoded (decode mask). Write-hit words go
   to the partition oldest first among those whose decode mask is clear, which keeps the words of one block in order.
2. A data read of block X is sent only after every older write to X has had both commands accepted and, if that write
   hit, its word written into the bank. Each read records the older writes to its block at acceptance (block mask).
   A hit or a read with ECC disabled waits in its slot until its block mask is clear, and the ``sch_rd`` arbiter takes
   such reads in turn by slot, so a held read holds up no read of another block. The partition reports each completed
   write-through word with a pulse on ``update_written``, in push order and through the clamps.
3. A leader's check read of line C is sent only after every older write to a block of C has had its check command
   accepted (line mask). A read miss merges with the active leader of C only while the leader's check read has not
   returned and no write to C has been accepted since the leader's read was accepted. Each leader keeps a
   ``write_seen`` flag for this, set when a write to C is dispatched. Since requests are dispatched in acceptance
   order, a read still in the lookup pipeline when the write is accepted becomes a leader first and sees the write. A
   fill whose leader has ``write_seen`` set is not installed, although its words are still delivered to the waiting
   entries. Nor is a fill sent while a write to C is in the compare or result stage or the park register, since such
   a write may have looked up before the fill unit took the line and has not yet set ``write_seen``.
4. A line is pinned from the lookup of a read hit until that read has been decoded, and from the lookup of a write
   hit until its word is in the bank write queue. The victim choice sees the sequencer's pins and the hits still in the
   partition's lookup pipeline, and never takes a pinned way.
5. Return-path bank reads always win. Fill lines and write-through words wait in one in-order bank write queue of 4
   entries. Each bank of the queue head is written in any cycle in which the return path does not read that bank.

A write's word is never merged into an outstanding fill. Instead, the fill unit aborts an install whose line is
matched by a write lookup, and a fill that may be older than a write is not installed at all. The fill
unit's steps and the port-level outcome of every rule are given in the interface specification.

These rules and the recall window are model-checked in Murphi (``make model``), and
``make -C model model-counterexamples`` shows each earlier form of a rule failing. The design review lists what the
models found.

Recall window
=============

The recall window follows the scheme of forwarding memory data ahead of its check and holding the pipeline when the
check fails (*Architectures pour des circuits fiables de hautes performances*, section 2.5). The per-cycle histories
of section 4.2 of the same thesis restore a copy of the delivery state. That does not work here, because a slot can
be freed and reused inside the window, so the rewind works from a log of loads instead.

Detection is registered at the end of cycle 4. Registered copies of it, placed near their loads, form the hold in
cycle 5. This reaches about 300 flops. In the hold cycle nothing is loaded into the output register, and allocation and
release of slots and pending entries stop for one cycle. Check-word captures, the return pipeline and writes into the
reorder macros go on, because ``dp_rd`` has no ready. ``fe_req_ready`` is registered from the hold decision in cycle 4,
so it is 0 in every hold cycle.

The reorder buffer logs the handle of each beat loaded into the output register in the last three cycles. In the hold
cycle it copies the failing beat and the later loads from the log, then the cancelled staged and fetched drain beats,
into a replay queue. It marks the transfers after the failing beat and any beat still in the output register as
recalled. The replay queue resends its beats from the macros back to back, in their original order and before any
other beat, and the bypass stays closed until all of them are issued. A beat that left before carries
``fe_rsp_resend`` = 1.

Only a beat that left raw through the bypass and has not been recalled can start a hold. A detection on any other beat
only updates the counters and the last error address, because that beat is already being resent corrected. An
uncorrectable beat is not recalled unless it lies inside a window. Slots, pending entries and pins are released only
when their beats have a final status.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 16 36

   * - Role
     - Macro
     - Count
     - Size (um)
     - Organization
   * - Check-line banks
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42.0
     - bank k holds lane k of every line, row {way, set}
   * - Tags
     - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - one row per set, the two ways' 24-bit tags
   * - Reorder buffer
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - row {slot, beat}, macro m holds beat bits 64m+63 to 64m

Each macro sits behind an ``sram_*`` wrapper. The tag macro and the register files need simulation models of the
project's own, because the kit's models are empty or have other ports. Each macro has one typical timing view
(0.7 V, 25 C), so every figure that depends on macro timing is an estimate, and a 10% derate is applied to it.

Clock domains and resets
========================

The two reset inputs are asserted asynchronously and released through three two-flop synchronizers. Both stages of
each are asynchronous kit flops, the first cleared and the second preset by the reset input. The synchronized reset
therefore asserts at once, and it releases two edges after the input rises. All other registers use synchronous
resets from the synchronized signals, because ASAP7 scan flops have no asynchronous reset. The synchronized resets
also force every ready and valid of their ports to 0 directly (in ``iecc`` for the ``clk`` ports, in ``csr_axil`` for
AXI4-Lite). The constraints time the assertion from the reset input through the synchronizer to every register and
to these gates within one period of the clock that captures them, so every port is quiet after the first clock edge
that follows the fall.

.. list-table:: Reset synchronizers
   :header-rows: 1
   :widths: 24 12 30 34

   * - Instance
     - Clock
     - Input
     - Resets
   * - ``u_core_reset_sync``
     - ``clk``
     - ``rst_n``
     - the ``clk`` domain
   * - ``u_axi_reset_sync``
     - ``axi_clk``
     - ``s_axil_aresetn`` AND ``rst_n``
     - the AXI4-Lite bus state
   * - ``u_phase_reset_sync``
     - ``axi_clk``
     - ``rst_n``
     - the ``s_axil_phase`` flop

A reset of ``rst_n`` alone clears the whole ``clk`` domain. This includes the configuration registers, counters and
last-error registers, which live in the ``clk`` domain, and every slot, pending entry and write entry. The partition
is cleared through the power-up sequence, which runs after every release of ``rst_n`` while VDD_SW is on. This
empties the cache, so no line outlives a lost bank write. The divider of ``axi_clk`` is held by the same reset, so
``axi_clk`` stops until the release. The AXI4-Lite bus state is then cleared as well, since its synchronizer also sees
``rst_n``.

A reset of ``s_axil_aresetn`` alone clears only the AXI4-Lite bus state (handshakes, pending response and read data).
Configuration, counters and traffic are not touched, and ``s_axil_phase`` keeps toggling.

No port accepts a transfer while the logic behind it is in reset. The interface specification gives what each reset
looks like at the ports, including the required reset of the scheduler and data path together with ``rst_n``.

Scan and clock gating
=====================

Scan is full. Every flop is on a chain except the six flops of the reset synchronizers, because ASAP7 has no scan
flop with an asynchronous set or reset. ``test_mode`` holds the synchronized resets released. The top has 16 chains
(``scan_in[15:0]``, ``scan_out[15:0]``), and chains 14 and 15 run through the partition's own scan ports. Scan flops
replace the flops after synthesis, and the chains are stitched and balanced by the flow.

VDD_SW must be on during test. ``test_mode`` opens every clamp on the always-on side. Otherwise the clamp enable
register, which is itself on a chain, would take each bit of the shift data and cut the partition's chains whenever
it held the clamping value.

Clock gating is explicit in the RTL. Every register group with a common enable has its own ``clock_gate`` instance,
an ICG cell whose test enable is ``scan_en``.

Power domains
=============

``check_cache`` is the whole VDD_SW domain: its nine macros, the tags, the valid and LRU flops, the lookup pipeline,
the fill unit and the bank write queue. Of its 50 output bits, 43 pass a ``clamp`` on the always-on side, an AND gate
that forces 0: 11 control bits and the 32 check bits. The other seven are ``pin_query_set``, which the top leaves
unconnected. The partition asks for pins only for the fill it took, so the sequencer answers against its own copy of
the set of the fill it sent, and only ``pin_query_valid`` passes the clamp. The clamp enable comes from
``power_control`` and is released while ``test_mode`` is 1. Signals into the partition need no isolation. The cache
returns empty after power-up, and nothing is retained.

Note that ``idle`` reads 0 through its clamp, which means busy. ``power_control`` therefore reads it only while the
clamps are open, and ``STATUS.fill_busy`` is qualified with the power state.

.. list-table:: Power control states
   :header-rows: 1
   :widths: 12 88

   * - State
     - What happens
   * - ON
     - The clamps are open. Lookups, fills and write-through updates run as the enables allow. ``pwr_on_good`` is
       ignored.
   * - DRAIN
     - Entered when ``pwr_off_req`` rises. No new lookup starts and every new read misses. Fills are dropped. Pinned
       lines, write hits already looked up and the bank write queue drain. The state ends in OFF when no line is pinned
       and ``idle`` is 1, even if ``pwr_off_req`` has fallen meanwhile. ``pwr_on_good`` is ignored.
   * - OFF
     - The clamps are closed and the partition reset is asserted. ``pwr_off_ack`` is 1, and the board may switch
       VDD_SW off. Every read misses and takes its check word from its pending entry.
   * - WAKE
     - Entered from OFF while ``pwr_off_req`` is 0 and ``pwr_on_good`` is 1. The partition is held in reset for 16
       cycles, which clears its valid and LRU flops, bank write queue and fill unit. The clamps then open,
       ``pwr_off_ack`` falls and the state returns to ON with an empty cache. A rise of ``pwr_off_req`` returns the
       state to OFF.

The reset state of ``power_control`` is OFF, with ``pwr_off_ack`` at 1. After every release of ``rst_n`` it spends
one cycle in OFF and runs WAKE when VDD_SW is on, so the partition reset lasts 17 cycles. When VDD_SW is off it stays
in OFF.

The UPF (``upf/iecc.upf``) describes VDD, VDD_SW and VSS, the two domains and the clamp strategy. Sign-off does not
read it, so the four-state simulation of power-down and power-up on the final netlist covers this behavior.

Floorplan
=========

The data flow runs east and west. Requests and write data enter on the west edge and leave as commands and write
beats on the east edge. Read beats enter on the east, pass three register stages across the die and leave on the west.
The check-line cache sits in a strip against the north edge, and the reorder macros and tables fill the south half.

Partition
---------

The partition is drawn tight around its content. Its eight banks stand in one row of four mirrored pairs. Bank j
pairs with bank j + 4, because a fill writes the same 64 bits of ``fill_data`` to both (the first beat to bank j,
the second to bank j + 4), and those 64 pins sit under their pair. Each pair faces a channel that holds its local
logic, and the tag macro at the west end faces a wider channel of its own, down which both its read and its write
data turn. The word select, the fill unit and the bank write queue run in a band along the south edge, where the
partition's signal pins are. The flow computes the outline from the synthesized cell area. With the floorplan's
current settings (edge margin 1.08 um, pair channels 6.48 um, tag channel 10.8 um, 2.16 um between pairs, a south
band of at least 6 um), the first estimate is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Arithmetic
   * - Bank macro area
     - 16.72 x 42.0 = 702.2 um2, eight banks 5,617.9 um2
   * - Tag macro area
     - 16.72 x 21.6 = 361.2 um2
   * - Strip width
     - 16.72 + 10.8 + 4 x (2 x 16.72 + 6.48) + 3 x 2.16 + 2 x 1.08 = 195.9 um
   * - Channel area
     - (10.8 + 4 x 6.48) x 42.0 + 16.72 x (42.0 - 21.6) = 1,883 um2
   * - South band
     - 6 um, rounded up to 23 rows (6.21 um). The band stays at this minimum while the cells fit the channels and
       the band at 55% density, that is up to 0.55 x (1,883 + 6 x 193.7) = 1,675 um2 of cells.
   * - Strip height
     - 42.0 + 6.21 + 2 x 1.08 = 50.37 um, 187 rows (50.49 um)
   * - Outline
     - 195.9 x 50.5 um = 9,890 um2
   * - Content
     - 5,979 um2 of macros and about 1,000 um2 of cells (estimate), 70% of the outline

Outline and utilization
-----------------------

The die is a rectangle twice as wide as it is tall. Starting utilization is 54%, measured at ``iecc`` with
``check_cache`` counted at its full outline: the cell area of ``iecc``, plus the reorder macros, plus the partition
outline, over the core area. The core is inset 2 um from the die edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Arithmetic (estimate)
   * - Top-level cells
     - 45,000 placed cells x 0.17 um2 = 7,650 um2
   * - Reorder macros
     - 4 x 8.36 x 33.6 = 4 x 280.9 = 1,123.6 um2
   * - Partition outline
     - 10,080 um2
   * - Core area at 54%
     - (7,650 + 1,124 + 10,080) / 0.54 = 34,915 um2, about 264 x 132 um
   * - Die
     - 270 x 135 um, core 266 x 131 um = 34,846 um2, utilization 54.1%

The mean cell area of 0.17 um2 is an estimate, and the die is recomputed from the first synthesis. Outside the
partition and the macros, the top's own cells take about 34% of the free area, which leaves room for the 256-bit
buses and their repeaters.

Placement
---------

The figures below are for the 270 x 135 um estimate (W is the die width, H its height).

* West band, about 0.12 W (32 um), narrowed to about 27 um beside the partition: request mapper, write-data input
  registers and encoders, response and status output stages.
* Partition: lower-left corner at about (29.5, 82.5), against the north edge of the core. Its lower edge clears the
  keep-out by 7.5 um.
* Keep-out: 15 x 15 um centered at (0.75 W, 0.5 H) = (202.5, 67.5), below the partition's east part. It holds no cells
  and no wires on M1 to M4. The return path from the banks passes above it to the east band.
* East band, about 0.15 W (40 um), full height: return input registers, check-word select, decoders, command
  arbiters and output registers, write-data output registers.
* South half, middle: pending, slot and write tables beside the east band and around the keep-out, and the four
  reorder macros in two mirrored pairs (pins facing the channel inside each pair) side by side just east of the
  west band, next to the reorder buffer's slots and response stage, at least 10.8 um apart, with each pair's
  channel centred on a VDD and VSS pair of M5 straps so that its 3.78 um of rows are supplied. With the east
  pair at 0.58 W, in the first placements, the macros split the sequencer's tables, whose rows then spread over
  150 um, and global routing overflowed in the 40 um column around that pair.
* South edge: ``csr_axil``, ``power_control``, the clock divider and the clock roots.
* Clamps: in the always-on rows just below the partition's south edge.

Pins
----

Ports on the west and east edges use M4 and M6. Ports on the south edge use M5 and M7. Each interface is placed as one
group: on the west edge from north to south ``fe_wd``, ``fe_req``, ``fe_wrsp``, ``fe_sts``, ``fe_rsp``, and on the
east edge from north to south ``dp_wd``, ``sch_wr``, ``sch_rd``, ``dp_rd``, so that the read beats and responses
enter and leave level with the reorder macros.

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 30 24

   * - Edge
     - Pins
     - Length
     - Tracks (pitch)
     - Use
   * - West
     - 605
     - 135 um
     - M4 2,812 (48 nm), M6 2,109 (64 nm)
     - 12% of tracks, 0.22 um per pin
   * - East
     - 671
     - 135 um
     - M4 2,812, M6 2,109
     - 14% of tracks, 0.20 um per pin
   * - South
     - 148
     - 270 um
     - M5 5,625 (48 nm), M7 4,218 (64 nm)
     - 1.5% of tracks
   * - Partition, south
     - 469
     - 199.6 um
     - M5 4,158 (48 nm)
     - 11% of tracks

Layers
------

Signals route on M2 to M7. M8 and M9 carry power only. Inside the partition, signals route on M2 to M6, and its
supply pins are straps on M6, so the top crosses it on M7. The macros block M1 to M4 over their whole area, so over
the partition's memories M6 is the only horizontal layer, and the buses between the south pins and the channels
need it. With signals held to M5, global routing of the partition overflowed where it had to cross the memories.

Bumps
-----

Bumps sit on a 40 um grid whose first row and column are 20 um from the die's lower-left corner. On a 270 x 135 um die
that gives 7 columns (x = 20 to 260 um) and 3 rows (y = 20, 60 and 100 um), 21 bumps in all. The five bumps of the
row at y = 100 um between x = 60 and 220 um lie over the partition. Three of them (x = 60, 140 and 220 um) carry VDD_SW
and two carry VSS, because VSS is also fed from outside the partition. The other 16 bumps alternate VDD and VSS in a
checkerboard. The bump positions are given to sign-off as its power sources.

Clocking
========

``clk`` enters at its port and passes a ``clock_mux`` at the root of the core tree. In ``scan_shift`` the mux selects
``scan_clk``. The partition's ``clk`` port is driven from the core tree.

``axi_clk`` comes from ``clock_divider``: a divider flop on the core clock, followed by a clock buffer cell. The
generated clock is defined on that buffer's output, divided by 2 from ``clk``, with its rising edges on ``clk`` rising
edges. A second ``clock_mux`` at the root of the AXI tree selects the core tree in ``scan_shift``, which bypasses the
divider. Its test input is joined after the tree to the branch that clocks the divider flop, so that in shift the
``axi_clk`` registers see about the arrival of the ``clk`` registers, as they do in the functional modes. Taken
straight from the ``scan_clk`` port, the AXI tree ran about 400 ps ahead of the core tree in shift. ``test_mode``
selects both muxes, and the constraints hold ``test_mode`` and ``scan_en`` at 1 by case
analysis in ``scan_shift`` and at 0 in the functional modes. At ``check_cache`` the scan clock is created on the
partition's ``clk`` port under the name ``scan_clk``.

``s_axil_phase`` is a flop on ``axi_clk`` that toggles at every ``axi_clk`` rising edge, so its period is four ``clk``
cycles. It changes right after each ``axi_clk`` rising edge, so the ``clk`` edges at which its value changes are the
``axi_clk`` rising edges. It gives the divided clock's phase at the boundary, so that the SoC can run its AXI4-Lite
master on ``clk`` in step with the block. Only ``rst_n`` resets it.

Paths between ``clk`` and ``axi_clk`` are synchronous and timed. A register write crosses from ``axi_clk`` to ``clk``
as a strobe of one ``axi_clk`` cycle, which the ``clk`` side qualifies with the phase so that it acts on it once. Reads
sample ``clk``-domain registers at an ``axi_clk`` edge. The only asynchronous inputs are ``rst_n`` and
``s_axil_aresetn``, which reach only their synchronizers. ``scan_clk`` is defined only in ``scan_shift``. In
``func_off`` the clamp enable is held closed by case analysis, so no path starts in the partition.

Clock trees
-----------

Each level's tree is built by the flow's tree builder after placement, from these choices.

* The core tree starts at the output of ``u_core_clock_mux``. Its buffers are ``BUFx4``, ``BUFx8`` and ``BUFx12f``
  in LVT, and its wires are estimated on M5 (the platform's average resistance for all layers is about 2.7 times
  M5's). Clock nets are routed on M4 and above.
* Every clock gate drives a subtree of its own, and the gate itself is a sink of the tree above it.
* The memories' clock pins are taken off the net before the tree is built. The builder would otherwise put them on
  a macro tree of their own, which clocks them well before the flops around them. Afterwards each memory gets a
  ``BUFx12f`` of its own just outside the edge that holds its clock pin. It is driven from the leaf of the nearest
  flop that shared its clock, or from a branch above that leaf, whichever brings the memory's arrival at the slow
  corner nearest the registers' mean. A branch whose driver lies more than 60 um away drives a second ``BUFx12f``
  at that driver, which then drives the memory's buffer, so that the long wire does not load the tree. A bank
  hung directly on a leaf net arrived 142 ps after the flops that write it, and hold repair ran out of buffers.
  With the buffer at the driver of a branch three levels up instead, the partition's banks hung on the root
  through wires of up to 100 um, and at global route the furthest bank's clock arrived at 406 ps at the slow
  corner, with 326 ps of slew, against the registers' 320 ps.
* Hold is repaired with the ``HB`` delay cells, which the platform otherwise bars. Every memory input has a 50 ps
  hold time, and every input port needs delay for the skew of its registers past the mean arrival, so plain
  buffers alone did not fit in the channels beside the memories.
* The partition's ``clk`` pin is taken off the net before the tree is built, like the memories'. On the builder's
  macro tree, which was meant to allow for the internal insertion delay that the partition's Liberty view gives,
  the partition's registers ran 170 ps ahead of the top's (454 against 622 ps at the slow corner, in the flat
  timing of both levels). After the tree the pin is joined to the branch above its nearest flop whose arrival at
  the slow corner is the top registers' mean arrival less the mean of the view's minimum and maximum internal clock
  paths.
* A leaf net whose registers span more than 50 um is split after the tree: each group of its registers within
  40 um gets a ``BUFx4`` of its own at the group's centre. The small gated branches, such as a pending entry's, had
  registers up to 190 um apart where their data took them, and their clock slew reached 176 ps at the typical
  corner against sign-off's 60 ps.
* ``axi_clk`` starts at the divider flop and gets a tree of its own below ``u_axi_clock_mux``. The builder puts the
  divider on a leaf of the core tree, which left the ``axi_clk`` registers 340 ps after the ``clk`` registers on
  average at the slow corner (950 against 610 ps on the first top-level tree), so every path from ``axi_clk`` to
  ``clk`` lost that much and every path the other way needed as much hold delay. After the tree the divider's clock
  pin is moved to the branch above it whose arrival is earlier by that difference, measured at the slow corner.
  The choice leaves out the wire from that branch to the divider, so ``axi_clk`` stays about 24 ps late: on the
  second routing's tree the means came to 632 and 655 ps. The flow does not repair hold between the two clocks
  (below), so the margin of the paths from ``clk`` to ``axi_clk`` at the fast corner rests on sign-off. Paths between ``clk`` and ``axi_clk`` are timed
  with both trees' latencies.
* The port registers must arrive within the sign-off window of 5% of the period (55 ps) around the mean arrival of
  their clock. The builder balances all sinks of a tree to one target, so this holds while the tree's skew does.
* After the tree the constraints are read again with the tree marked as built, so that the port budgets count from
  the mean arrival at the registers, and only then are setup and hold repaired.
* The flow repairs in one session with the slow and fast corners loaded, in which ``axi_clk`` takes the slow
  corner's latency up to its divider at the fast corner too. The flow therefore leaves hold between ``clk`` and
  ``axi_clk`` to sign-off, which times one corner at a time.

Timing budgets
==============

Port budgets
------------

The budgets come from the specification's limits. The internal share is the period less the external delay and the
33 ps setup uncertainty. Inputs are driven by ``BUFx2_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 14 16 16

   * - Interface
     - Clock
     - External (ps)
     - Internal (ps)
     - Output load (fF)
     - Edge
   * - ``fe_*``
     - clk
     - 440
     - 638
     - 4
     - west
   * - ``sch_*``, ``dp_*``
     - clk
     - 500
     - 578
     - 8
     - east
   * - ``s_axil_*``
     - axi_clk
     - 1,000
     - 1,189
     - 4
     - south
   * - ``pwr_*``
     - clk
     - 600
     - 478
     - 4
     - south
   * - every port in ``scan_shift``
     - scan_clk
     - 4,000
     - 5,967
     - 4
     - all

Every functional input except ``dp_rd_valid``, ``dp_rd_tag`` and ``dp_rd_beat`` is registered next to its pin. Those
three feed the sequencer's slot and pending tables in cycle 0 of the return path. Every functional output comes from
registers through at most a few gates, and no path runs from a functional input port to an output port. The scan
budget is 40% of the shift period. It is a choice of this specification, since the requirements give none.

The resets have no external delay. Instead, the path from each reset input through its synchronizer is bounded by one
period of the capturing clock (1,111 ps for ``clk``, 2,222 ps for ``axi_clk``) at every register, and by that period
less the external delay at each gated ready and valid: 671 ps on ``fe_*``, 611 ps on ``sch_*`` and ``dp_*``, and
1,222 ps on ``s_axil_*``.

Note that the minimum input delay is 0. Every input path must therefore be slower than the clock insertion delay at its
port register at the fast corner, plus the 8 ps hold uncertainty. The port registers are kept near the root of their
tree, and the hold buffers that remain (estimate 3,000 cells over the 1,424 ports) are part of the placed total.

Return path across the partition edge
-------------------------------------

The return path crosses the partition boundary twice. In cycle 0 the sequencer reads the slot table with the tag on the
``dp_rd`` pins and registers the bank address, within the internal share of the ``dp_*`` inputs. In cycle 1 the address
goes from those flops to the partition, and in cycle 2 the check word comes out through the clamps to ``chk3`` in the
east band. Budgets are measured from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Cycle
     - Step
     - Time (ps)
     - Side
   * - 1
     - bank address register clock to output, address driven about 100 um to the partition pins
     - 600
     - iecc
   * - 1
     - address select and fanout to the eight banks, bank setup 55 ps (50 ps derated)
     - 478
     - check_cache
   * - 1
     - setup uncertainty
     - 33
     -
   * - 2
     - bank clock to output 240 ps (218 ps derated), one AND-OR level of word and half select, drive to the pins at
       the partition's east end
     - 528
     - check_cache
   * - 2
     - clamp, route past the keep-out to the east band (about 40 um), ``chk3`` setup
     - 550
     - iecc
   * - 2
     - setup uncertainty
     - 33
     -

The lines of each cycle add up to the 1,111 ps period. The partition's constraints take the iecc lines as the input
delay on ``bank_read_*`` and the output delay on ``bank_check``. The bank address leaves flops and reaches the
partition early in cycle 1, but the input delay keeps the full iecc share as the partition's budget. The other
partition ports are registered on both sides and get 500 ps each way.

Forward path
------------

The forward path has three stages: ``rd1`` in the east band, ``rd2``, and the output register in the west band.
The floorplan fixes only the ends, about 204 um apart at least (x = 237 to 33 um), and the placer puts ``rd2`` where
its wires are shortest, so one stage may carry the 256 bits most of that way. At an estimated 0.8 ps/um for repeated
wire at the slow corner that is about 165 ps plus a two-way select, within the 1,078 ps of a register-to-register
stage. The corrected beat also travels from the codec to the reorder macros' write pins beside the west band, 150 to
190 um, about 150 ps of wire (estimate).

Power grid and IR drop
======================

Static IR drop must stay within 3% at 1.25 times the peak workload. Drop is linear in current, so this is 2.4% at the
workload's own power, which is what sign-off measures. Because the drops of the two levels add on VDD_SW and VSS, the
2.4% is divided between the levels as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Share
     - At 0.7 V
     - Rails
   * - ``iecc``
     - 1.8%
     - 12.6 mV
     - VDD, VDD_SW and VSS
   * - ``check_cache``
     - 0.6%
     - 4.2 mV
     - VDD_SW and VSS

VDD is held to the top's 1.8% as well, since a level has one limit.

The grid has M1 and M2 rails on the cell rows, M5 and M6 straps, and M8 and M9 straps that carry the bumps down. The
partition has its own VDD_SW and VSS grid on M1, M2, M5 and M6, with its M6 straps as its supply pins. Over the
partition the top drops VDD_SW from M9 to those M6 pins through a grid of its own. The VDD grid stops at the partition
edge, and VSS is joined in metal across it. The macros' M4 supply stripes connect to M5. The straps must leave the
tracks that the 256-bit buses need. The grid (``flow/iecc/pdn.tcl``) has one VDD and one VSS strap every 2.7 um on M5
(0.12 um wide) and every 5.4 um on M6 (0.288 um), which takes about 14% of M5's tracks and 14% of M6's, and M7 straps
0.544 um wide every 10.8 um. Each register file is crossed by M5 straps every 2.7 um with one VDD and VSS pair astride
its centre. The partition's M5 straps are every 1.8 um. Most of a cell's drop lies in the thin M1 and M2 rails
between M5 straps, and it grows with the square of their pitch. On the partition, OpenROAD's drop solver read 0.82%
with M5 every 2.7 um, 0.49% at 2.16 um and 0.39% at 1.8 um, against 0.49% with M6 every 2.7 um instead (vectorless
activity, so estimates).

SRAM power for IR analysis is 3.0 mW per active bank, 2.0 mW for the tag macro and 3.5 mW per reorder macro with both
ports busy. The peak workload keeps all eight banks and all four reorder macros active, so the macros draw 26 mW on
VDD_SW and 14 mW on VDD. Cell power comes from the workload run. A first guess of 1 uW per placed cell gives 45 mW on
VDD and 5 mW on VDD_SW (estimate), or about 84 mA and 44 mA at 0.7 V over 9 VDD and 3 VDD_SW bumps.

Sizing
======

``PENDING_ENTRIES`` (a parameter of ``iecc``) sets the pending table. The accepted range is 16 to 48, and the value
is the one that brings the placed total of both levels nearest 50,000 cells. It is 16.

The first synthesis of ``iecc`` (ORFS, slow corner) gave 69,380 cells at that size, 15,249 of them flip-flops. That is
about half again the top-level estimate under `Outline and utilization`_, so the low end of the range is the nearest.
The excess is mostly storage in the sequencer: the per-slot block addresses, the slot table, the
write-data FIFO and write entries, and the check words held in the pending entries. A pending entry costs about 1,100
cells in the sequencer's synthesis.

Sustained random-read throughput scales with it. A missing read holds its entry for two DRAM round trips plus decode,
T cycles, so the rate is about 2 x ``PENDING_ENTRIES`` / T beats per cycle. The workload run records the figure.
