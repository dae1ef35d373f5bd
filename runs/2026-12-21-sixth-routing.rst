Memory clocks, register names and the top's global routes
=========================================================

This record covers three changes, each made from a report of the fifth routing, and the runs that judged them:
synthesis keeps the top's register arrays by entry, each memory's clock buffer stands beside its pin at the
registers' mean arrival, and the top is routed globally on the platform's layer adjustment. The partition also gained
a routed repair that keeps its global routes. Threads: 8 for the partition, 7 for the top's tree and global route,
6 for its repair on global routes.

Register arrays and the RTL match
---------------------------------

Sign-off's RTL match at the top had failed on the third routing's layout with 860 RTL registers without a partner and
528 registers and 6 outputs differing. The synthesis log, rerun in full in a scratch folder, shows Yosys widening seven
register arrays (``OPT_MEM_WIDEN``): ``slots.write_mask`` by 32, ``pending.block_mask`` and ``pending.line_mask`` by 8,
``writes.decode_mask`` and ``writes.accept_mask`` by 4, and the reorder buffer's ``replay_handle`` by 8 and
``history_handle`` by 4. Their flip-flops then carry the wide word's index (``accept_mask[0..1][0..255]``), where the
check names the RTL's by entry and bit (``accept_mask[0..7][0..63]``). 848 of the 860 unpaired registers belong to
these arrays. Some names also collide: the netlist's ``accept_mask[1][k]`` holds entry 4, pairs with the RTL's entry 1,
and accounts for 64 of the differing registers. The whole buses that the pending row left unexplained, such as
``slots.slot_valid``, differ only through those registers.

A canonicalize hook (``flow/iecc/synth_memories.tcl``) now maps every array to flip-flops by entry before synthesis
can widen it. ``signoff run --only rtl`` on a copy of the configuration that points at the synthesized database:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Result
   * - as before
     - 6 of 741 outputs, 528 registers and ``u_check_cache/update_valid`` differ; 860 RTL registers without a partner
   * - arrays mapped by entry
     - 741 of 741 outputs and 15,165 of 15,437 registers proved, 1,005 of 1,005 macro inputs proved, no difference in
       64 random runs of 20,000 cycles; 272 points rest on those runs

Cells rose from 68,090 to 68,297 (+0.3%) at synthesis. The row stays open until a routed top from this synthesis is
checked.

Memory clocks
-------------

The partition's output ``bank_check[12]`` missed setup by 22.7 ps at global route, behind a bank whose clock arrived at
406 ps with 326 ps of slew, against a register mean of about 320 ps. Every memory's clock buffer had been placed at the
driver of the branch three levels above its nearest flop, which in the partition was the root of the register tree,
so each bank's buffer drove a wire of up to 100 um.

Each memory's buffer now stands just outside the edge that holds its clock pin, and hangs on the nearest flop's leaf
or a branch above it, whichever brings the memory's arrival at the slow corner nearest the registers' mean
(``hang_memory_clocks`` in ``flow/lib/clock.tcl``). A branch whose driver lies more than 60 um away feeds it through a
second buffer at that driver. The tree stage's lines for the partition::

    Clock: banks[0].data_memory.memory/clk on clkbuf_memory_0 from clknet_2_1__leaf_clk_regs, 323.1 ps against the registers' 317.3 ps
    Clock: banks[1].data_memory.memory/clk on clkbuf_memory_1 from clknet_1_1_0_clk_regs, 289.4 ps against the registers' 317.3 ps
    Clock: banks[7].data_memory.memory/clk on clkbuf_memory_7 from clknet_0_clk_regs through a buffer at its driver, 323.4 ps against the registers' 317.3 ps

All nine memories came within 30 ps of the mean on placement estimates. At the top the register files' clocks came
within 10 ps of the top's mean (492.9 to 498.2 ps against 501.8 ps).

The partition also repairs to 35 ps of setup margin and 15% of slew margin from placement on
(``flow/check_cache/route.mk``), since extracted routes had read 12.6 and 25.0 ps worse than the global routes that
the repair had met. Its first route, extracted, then read setup -5.1 ps and hold -1.9 ps with no slew miss (fifth
routing: -25.0 ps and -8.1 ps).

Routed repair of the partition
------------------------------

The routed repair routed the whole partition again from a new global route, so paths that it had not touched moved.
On this layout it met setup by 9.6 ps on its own estimates, and sign-off (``--only slack,electrical,clocks``) then
read output setup -11.8 ps at ``bank_check[6]`` and hold -2.6 ps at FF on 27 bank inputs, with electrical and clocks
passing.

A trial in a scratch folder kept the stored global routes instead: the same repair on the extracted parasitics (5
buffers and 6 resized cells for setup, 7 hold buffers), ``global_route -start_incremental`` and ``-end_incremental``
around it, then every signal wire taken off and the partition routed again along its guides (three threads, clean
after the router's eighth iteration). Sign-off on that database::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    figures: period_ns=1.111 setup_slack_ns=0.000869 hold_slack_ns=0.001159

The repair had estimated +1.6 ps of setup and +5.1 ps of hold, so the route along the same guides moved setup by
0.7 ps and hold by 3.9 ps, where a new global route had moved setup by over 20 ps. In the fill step's session the
same script first stopped in the resizer (RSZ-0074, no global route for a changed net); asking the router whether it
has routes (``grt::have_routes``) loads them from the database, and with that call the stage ran as in the trial.
``flow/check_cache/route_repair.tcl`` now works this way.

Whole sign-off run on the partition
-----------------------------------

The flow's repair stage then repaired exactly as the trial had (the same cells, and the router's first iterations
left the same 4,241 and 764 violations on eight threads as on three), and the router was clean after its eighth
iteration. ``signoff run signoff/check_cache.toml -j 8 --record`` (commit e88ad6b, layout of commit addc8eb) then
gave SIGNOFF PASS, with 27 checks passing and six not applicable:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +0.9 ps (func_on, SS), hold +1.2 ps (FF), in func_on and scan_shift at SS, TT and FF
   * - electrical, clocks
     - no pin over the slew limit; clock slew 29.8 ps, port skew 51.0 ps
   * - ir
     - 0.26% on VSS and 0.25% on VDD_SW, against the level's 0.6%
   * - routing, drc, lvs
     - pass (DRC on 36 of the die's 120 windows, the deck's default sample)
   * - equiv, rtl, gatesim, bench, coverage, mutants, power and the rest
     - pass

The pending rows for the partition's slack and slew are removed, and the figures went to ``runs/signoff.csv``. The
margins are thin: 0.9 ps of setup and 1.2 ps of hold.

Global routes of the top
------------------------

The fifth routing's repair on global routes began at -1,918 ps, where the same database read -28.7 ps on placement
estimates. Its global routes had needed 26 extra iterations with M2 to M7 held back by 0.5 to 0.15, and the guides
show nets detoured across the sequencer's band: 344 nets were routed over three times their bounding box, and an
AND4x1 net of nine pins and a 98 um box took 856 um of guides, mostly on M2 and M3, for 125 fF and 1,191 ps of slew.
With global routes the timer counted 921 slew misses, against 34 on placement estimates. The third routing, on the
platform's adjustment of 0.25 on every layer, had needed 6 extra iterations and begun its repair at -83.4 ps. The
lighter layers had cut the router's first-iteration violations from 45,488 to 35,693 only, so the top is now routed
globally on the platform's setting.

The repair's legalization also failed on 17 of its slew buffers (DPL-0036) within the placer's default reach of
500 sites and 100 rows, and it now searches 100 by 60 um (``flow/iecc/grt_repair.tcl``).

Top run on the new settings
---------------------------

The top was synthesized again with the arrays mapped by entry and placed (72,466 cells; the floorplan check passed,
SLVT 9.4% of cells, and ``signoff --early`` on the placed database passed its five checks). The tree stage took
3,067 s: the partition's pin came 61 ps after its target (295.4 against 234.2 ps), setup repair after the tree
ended at -41.8 ps (16 endpoints, worst ``u_check_sequencer.bank_read_lane[0]``), and hold repair added 4,592 cells.

Global routing took 1,267 s for the stage (8 min 11 s in the router) and ended without overflow after 9 extra
iterations, with 1,031,793 um of wire (fifth routing: 26 iterations, 1,075,674 um)::

    M2              684353        345296           50.46%             0 /  0 /  0
    M3              922075        431916           46.84%             0 /  0 /  0
    M4              724570        319724           44.13%             0 /  0 /  0
    M5              686423        187513           27.32%             0 /  0 /  0
    M6              478373        195860           40.94%             0 /  0 /  0
    M7              482628         25330            5.25%             0 /  0 /  0
    Total          3978422       1505639           37.85%             0 /  0 /  0

The repair on global routes, run in a scratch folder on these global routes and the partition views the tree had
used, began at -51.0 ps of setup and -38.4 ps of hold (fifth routing: -1,918 ps).
The bounded setup repair then ended at -29.8 ps on 12 endpoints, all behind the ``dp_rd_tag`` ports into the
sequencer's bank read registers, which the routed repair stage clocks later; hold repair ended at -5.1 ps with one
cell (RSZ-0064), after 238 slew buffers. Legalization placed all 83,734 cells (largest move 2.8 um), and the
incremental global route after the repair then stopped::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (226, 89) usage=65535 limit=3300

An edge's usage had wrapped below zero. A second run with the tree's non-default rules taken off every net before
``global_route -start_incremental`` stopped at the same edge, so the rules are not its cause; the cause was not found
in this pass. A third run caught that error and routed the top globally again in full: 4 minutes in the router, no
overflow after its extra iterations, 1,028,345 um of wire, and then::

    worst slack max -32.10
    worst slack min -6.27

``flow/iecc/grt_repair.tcl`` now does the same when, and only when, the incremental route stops with GRT-0228. That
database was made on the partition views of the first repair and stays in a scratch folder; the top did not reach
detailed routing in this pass.

What was not run
----------------

The top has no new layout, sign-off run or gate-level run, so its sign-off figures remain those of the third routing's
layout. Its tree and global route used the partition's views from the first repair of this pass (the one that routed
the whole partition again); the partition's final views changed after that, so the top's tree stage must run again
before its route; that rebuild was started on the final views at the end of this pass and had not finished when this
record was written. The top's routed repair, now written like the partition's, has not run. ``signoff run --only ir``
on a copy of the configuration that pointed at the top's placed database failed with "extraction found no routed
net", so the top's new grid still has no drop figure. The RTL match on the top's final netlist waits for a routed top
from the new synthesis.
