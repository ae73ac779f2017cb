r06: first full pass, clock tree to GDS and the whole sign-off run
==================================================================

RTL at fd95006 (the frozen RTL), placement of r05, flow hooks at 432ccf4. The clock tree is built
with the SRAM clock pins detached, which then hang on the nearest leaf of the register tree, and
the ``reg_clk`` root is delayed to the mean ``clk`` arrival. Global routing runs in the block's own
script and leaves its remaining overflow to the detailed router, which stops after 30
iterations.

Clock tree
----------

The tree builder kept the 300 clock gates on a tree of their own, balanced against the free
registers' tree. The ``reg_clk`` tree (94 sinks) arrived 340 ps ahead of ``clk`` until its root got
a chain of buffers. From ``make clock-report`` on ``4_cts.odb`` (placement parasitics, late edge
with the SDC's derates):

.. code-block:: text

   clock    group            count      min      max     mean     skew levels
   clk      all              21944    531.3    657.2    582.0    125.9 10-15
   clk      free flops       10169    550.0    652.0    578.2    102.0
   clk      gated flops      11759    531.3    650.7    585.2    119.3
   clk      macros              16    561.2    657.2    605.7     96.0
   reg_clk  all                 94    520.0    553.6    542.8     33.6 18-18
   boundary clk to reg_clk: 1113 paths, launch minus capture arrival from 41.5 to 75.3 ps

Setup after the tree was repaired to +5.0 ps at the slow corner in the flow's SDC (34 endpoints,
25 cells resized). Hold was not closed: 11,461 endpoints missed at first, 4,356 hold buffers
went in, and the repair stopped with RSZ-0064 at -89.4 ps (TNS -55.6 ns). The misses were not
broken down for this run; on a trial tree over an earlier placement two thirds of them were scan
inputs. The worst hold skew on a timed path is -217.8 ps (``u_scoreboard.started_reg`` to
``u_scoreboard.written[725]_reg``).

Global route
------------

The first attempts stopped in the stock stage. With a quarter of each layer held back the overflow
did not fall, the router then dropped the tree's double-spaced rule net by net (61 of 657 nets in
half an hour), and the incremental reroute after repair stopped on the remaining overflow
(GRT-0116). The block now clears the rule, holds back 15% of each layer and routes in its own
script. Final congestion of the global route:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1251653        399655           31.93%             4 /  0 / 379
   M3             1667366        784049           47.02%             1 /  4 / 18
   M4             1309949        350499           26.76%             6 /  0 / 1155
   M5             1499515        561885           37.47%             2 /  1 / 61
   M6             1280624        390434           30.49%             6 /  0 / 2260
   M7             1314821        180302           13.71%             1 /  2 / 24
   Total          8323928       2666824           32.04%            20 /  7 / 3897

Two places hold the overflow (2,154 congested cells of the global grid). Most lie over and
south of the index-map and escape columns (x 60 to 100 um, y 0 to 120 um): the index-map column
faces the back of the escape column across a 1.9 um channel, and the decoder's logic south of
the columns crowds the rest. The others lie between the prediction column and the odd window
banks (x 200 to 240 um, y 100 to 140 um), where the two macros of each column abut and
horizontal wires have only M6 over them. The next floorplan turns the index-map column to face
west and opens a horizontal channel at mid-height in each macro column.

At global-route parasitics the worst setup slack fell from +5.0 ps after the tree to -224.1 ps
(TNS -93.8 ns) at the slow corner, and the worst hold slack is -136.7 ps. The route's detours
around the overflow account for part of it; the paths were not yet broken down.

Detailed routing
----------------

Detailed routing started from this global route with 14 threads and a bound of 30 iterations. Its
first iteration had reached 73,909 violations over 90% of the die after 50 minutes, and the run
was stopped there, since it could not end in time for a sign-off run. The routed database does not
exist.

Sign-off, whole, on the global-routed database
----------------------------------------------

So that every check ran once, the global-routed database was taken through fill, the final report
and GDS without detailed routing (``make unrouted``, variant ``nodrt``), and the whole sign-off run
judged it: ``signoff run signoff/bandolier_scc.toml -j 8 -D variant=nodrt --record``. Both modes
were configured. The verdict is SIGNOFF FAIL, and ``runs/signoff.csv`` holds its figures (the wire
length of 0 among them).

.. code-block:: text

   PASS  lock, design, bench, coverage (100% lines, 99.8% branches), mutants (29 of 30, 20 of 20),
         size (95,465 cells at synthesis), goals
   PASS  placement, macros, grid, antenna (each failed only on its stale pending row)
   OPEN  gatesim      synthesized netlist: 12 of 12 runs from four starts; final netlist: stopped
   OPEN  equiv, rtl, structure, crossings, power, ir
                      yosys: "Cannot add cell reg_clk_delay_114104 because a signal with the same
                      name was already created"
   OPEN  routing, lvs 118,278 signal nets open (no detailed routing)
   OPEN  drc          504 markers of M6.W.2 and 94 of V7.M7.EN.1 on 128 of 638 windows
   OPEN  corners, parasitics, slack, clocks, electrical
   ERROR sdc, constrained, exceptions
                      "extraction found no routed net"

The netlist checks stopped on a name: the clock tree stage named each ``reg_clk`` delay buffer and
its output net alike, and the written netlist declared both. The flow names them apart since. The
netlist checks then ran on a copy of the database with those 14 nets renamed (variant
``nodrt_names``, ``--only rtl,structure,crossings,equiv,gatesim,power,ir``):

- crossings passes: the reset followers and the two related clocks need no other scheme;
- structure lists 2 constant outputs (``axil_bresp[0]``, ``axil_rresp[0]``) and 33 unread inputs
  (the AXI protection inputs and unused write data), which need [[allow]] entries with reasons;
- equiv found 8 of the 16 macros clocked from a leaf behind a clock gate (``u_window.g_bank[1]``,
  ``u_decoder.g_index[0]``, both escape buffers, ``u_builder.g_list[1]`` and 3 more). The step that
  hangs the macro clock pins searched past clock gates, so each of those macros would have taken
  an unrelated enable. It searches only the tree's buffers since;
- rtl: besides the 8 macro clocks, 2,071 of 22,104 registers differ in next state from the RTL,
  and 545 registers of the final netlist (``u_builder.u_palette.entry[0][30]`` and more) and 32
  of the RTL (``u_engine.buffer_count``) have no partner. Synthesis keeps register names only in
  part, which the ECO's register correspondence needs first;
- gatesim: every one of the 12 runs fails on the final netlist from every start (palette groups
  read wrong escape and index-map data, IBC groups wrong window data), while the synthesized
  netlist passes all 12 from four starts. Power and ir could not run, since the workload fails at
  cycle 195. Both follow from the misclocked macros.

The DRC markers are of rules that the supply via stacks between the M5 and M8 straps meet (an M6
shape taller than 640 nm, V7 enclosure by M7); they were not yet traced to the grid. The sdc,
constrained and exceptions checks could not read the modes without extraction, and stay off the
pending list because the early run of each landing passes them.

What was not run
----------------

Detailed routing to the end, extraction and timing at the slow and fast corners in both modes,
power with the workload's activity and static IR drop, DRC over the signal wires and LVS of a
routed GDS. The next pass needs the clock tree again (the two fixes above), a floorplan with the
channels that the global route asked for, and a grid whose via stacks keep to M6.W.2 and
V7.M7.EN.1.
