r07: new floorplan, scan chains by clock leaf, full pass to a routed GDS
======================================================================

RTL at df6ef39 (the frozen RTL with its first change, the decoder's judgement of a run behind a
full palette map), flow at 1c6cc7b. The run changes what r06 found in its way: the index-map
buffers share a column with the predictor lists, each SRAM column opens a channel at mid-height,
the supply via stacks keep two cuts, register arrays keep their word names through synthesis, and
the scan chains are reordered by clock leaf after the tree.

Floorplan and power grid
------------------------

The two index-map buffers stand in the column of the two predictor lists, all four facing zone F,
where the decoder and builder logic sits. r06 had them in a column of their own whose pins faced
the back of the escape column across 1.9 um. Each column of two 256x128 SRAMs stands apart by
10.8 um at mid-height, since over a macro only M6 runs east to west.

The M5-to-M8 supply stacks kept up to 21 rows of cuts in r06, which left M6 pads 1.536 um tall
(rule M6.W.2 allows 640 nm) under every M8 strap and blocked those M6 tracks. With two cuts the
pads are 54 x 132 nm. On the grid of this floorplan, streamed without cells and checked with the
flow's KLayout deck from V3 to V9 and M4 to M9, the old grid gave 2,065 markers of M6.W.2 and the
new one none. That check left 20 markers of V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2, counted once
for each via type, and did not reach the layers below V3. A scratch analysis of the grid with
OpenROAD (42 bump points a rail, 55 mW of macros and an assumed 70 mW of cells spread over the tap
cells) put the drop at 1.39% on VDD and 1.38% on VSS, against 0.85% and 1.04% for the old grid.

The outline is 284.040 x 219.510 um, 0.108 um wider than the frozen one (283.932 x 219.510 um),
because the outline step still derived the core from the synthesized area, which grew by 0.2%
with the RTL change. The frozen core is pinned in the configuration after this run.

Synthesis and placement
-----------------------

Register arrays are mapped to flops one word at a time before generic synthesis. Before, words
read side by side merged into wide words (the 64 predictor snapshot words into one of 3,840 bits),
and the RTL comparison paired 2,071 of 22,104 registers wrongly on the synthesized netlist. With
the change it finds 30 that differ, every one through 32 RTL bits that synthesis ties to a constant
or drops as unread; those are now listed under [[retimed]].

.. list-table::
   :header-rows: 1

   * - figure
     - r05 / r06
     - r07
   * - cells at synthesis
     - 95,465
     - 95,333
   * - instances placed
     - 99,221
     - 108,270
   * - placed setup slack, SS, func
     - -19.2 ps
     - -39.5 ps (one port path, ``out_ready``)
   * - hazard stall, logic
     - 651.7 ps
     - 678.5 ps
   * - global route overflow before the tree
     - 
     - 113

From ``make place`` (``stage_paths.txt``):

.. code-block:: text

   worst              -39.5     967.4     477.4     19  out_ready -> u_output.event_cu_done_reg/D
   adder              230.7     690.8     605.6     31  u_engine.r2_data[10]_reg/QN -> u_engine.r3_data[11]_reg/D
   hazard stall       147.1     779.0     678.5     31  u_engine.u_issue.stall_pending_held[0]_reg/QN -> u_engine.cand_shift_held[0]_reg/D

Clock tree
----------

The tree builder takes the 300 clock gates as macro sinks and, to offset the trees behind them,
clocks their inputs over a 210 ps spread at the slow corner. Settings that cluster the gates within 40 um, buffer long
tree wires, or drop the insertion-delay offset were tried on a trial tree over the same placement
and left the spread as it was or made it worse, so the stock settings stay.

What changed is the order of the scan chains. Ordered by location alone, a chain changed clock
leaf 18,175 times over its flops, and on a trial tree hold repair inserted 12,016 buffers and still
stopped at -96 ps, mostly on scan inputs. Each chain is now taken leaf by leaf once the tree is
built, with 3,605 changes of leaf, and hold repair may use the HB delay cells. Hold repair then
inserted 4,118 buffers and closed to its 10 ps margin. The scan shift simulation passes through all
16 chains of the database after the tree, from four starts.

From ``make clock-report`` on ``4_cts.odb`` (placement parasitics, SS, late edge):

.. code-block:: text

   clock    group            count      min      max     mean     skew levels
   clk      all              21932    513.8    646.3    567.6    132.4 8-15
   clk      free flops       10165    526.7    644.0    555.7    117.3
   clk      gated flops      11751    513.8    641.6    577.9    127.8
   clk      macros              16    556.3    646.3    583.8     90.0
   clk      gate inputs        300    355.6    566.0    496.7    210.4
   reg_clk  all                 94    513.8    531.1    523.4     17.3 17-18

Global route
------------

The first global route of this database stopped after 80 minutes without writing it. Its steps
read, before any repair, 353 overflow (24 on M2, 92 on M4, 237 on M6), setup at -172.0 ps and hold
at -53.3 ps at global-route parasitics. repair_design then took 28 minutes for 496 slew and 3
capacitance misses (855 buffers), setup repair brought the worst slack to -12.6 ps on two
endpoints (``out_ready`` to ``u_output.event_cu_done_reg``), and hold repair ran 50 minutes to
-25.3 ps. The antenna repair that followed found no diode cell in the platform, dropped the global
routes, and the parasitics estimate after it stopped the script (EST-0005). The stage now repairs
only setup, writes its database before the antenna check, and leaves slew and hold to the routed
database.

The rerun, from the same database and with the same router settings, gave the same 353 overflow.
Setup repair then reported two endpoints left at -13.0 ps, but the estimate after its incremental
reroute read 756 setup misses, worst -141.9 ps and TNS -43.1 ns, and hold at -53.3 ps. The worst
path (``u_decoder.lane_buffer_q_reg`` to ``u_lanes.palette_q[1537]_reg``) loses 116 ps to clock
skew, its launch leaf sitting behind a 110 ps tree wire, and 328 ps to one wire of the load
enable that fans out to the 1,890 palette flops of the lanes:

.. code-block:: text

   8   38.3   68.9   42.0  517.8 ^ clkbuf_7_34_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
  11    8.4   25.3  110.4  628.2 ^ clkbuf_leaf_242_clk_regs/Y (BUFx12_ASAP7_75t_L)
   9   52.7   98.0   47.2 1027.6 ^ place9294/Y (BUFx5_ASAP7_75t_L)
  12    8.2   57.6  328.2 1355.8 ^ clone19483/Y (BUFx4_ASAP7_75t_R)
                            -141.9   slack (VIOLATED)

Detailed routing
----------------

Detailed routing started from this global route with 14 threads and a bound of 30 iterations.
Its first iteration took 50 minutes and ended with 68,660 violations, against 73,909 at 90% of the
same iteration in r06. They lie mostly on M2 and M3, in the cells' pin access, rather than over the
macro columns:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       80   1784      0   4339      0    948      0    118      0    194      0      8
   Short                0   7189    470   3686     84   1690     65    755      5     91      7     14
   eolKeepOut           0  17964      0   5322      0   4416      0    642      0     61      0     17

The router peaked at 45 GB of the machine's 47, so nothing else ran beside it, and a swap file was
added during the run. The second iteration had reached 10% after 6 minutes, so it would have taken
about an hour like the first, and the run was stopped there: it could not converge in time for a
sign-off run. The routed database does not exist.

The global route held back 15% of every layer, less than the platform's 25%, and the violations
sit where the cells' pins crowd M2 and M3. The next route holds back more of M2 and M3 than of the
layers above, so that the global route spreads the wires that the detailed router cannot place
there, and is judged by the first iteration's count.

Sign-off, whole, on the global-routed database
----------------------------------------------

As in r06, the global-routed database was taken through fill, the final report and GDS without
detailed routing (variant ``nodrt``), and the whole sign-off run judged it in both modes:
``signoff run signoff/bandolier_scc.toml -j 8 -D variant=nodrt --record``. The verdict is SIGNOFF
FAIL, and ``runs/signoff.csv`` holds its figures (the wire length of 0 among them).

.. code-block:: text

   PASS  lock, design, size (95,396 cells), bench (16 of 16), coverage, mutants, placement, grid,
         macros, goals
   PASS  gatesim (all 12 runs on the synthesized and the final netlist, from every start),
         equiv, structure, crossings, drc (128 of 638 windows), each failing only on its r06
         pending row, since removed
   OPEN  rtl          14 of 22,082 registers differ (u_registers.error_q[7], u_dispatch.u_unit_check.near,
                      the engine's play registers), see below; passes since on a narrower [[retimed]]
   OPEN  routing, lvs 108,384 of 108,513 signal nets open (no detailed routing)
   OPEN  power, ir, corners, parasitics, slack, clocks, electrical
   ERROR sdc, constrained, exceptions
                      "extraction found no routed net"

Against r06, the fixes of the clock tree stage and of synthesis hold: the eight macros that hung
behind clock gates are on the register tree, the final netlist simulates every run, equivalence
with the synthesized netlist passes, and the netlist keeps the RTL's register names. The power
grid shows no DRC marker in the windows drawn. The scan shift simulation passes through all 16
chains of the final database from four starts (``make scan-shift`` on the ``nodrt`` database).

In the RTL comparison, the [[retimed]] entry first named whole buses, which left the bits that
synthesis keeps without a partner (``c_ref_bottom[14:6]`` and more), and with them the unit
check's ``near`` flags that read them. The engine's play registers read ``buffer_count``, which
the entry named whole as well. The write-back error bit (``error_q[7]``) differed as well. The entry now
names only the 32 bits that synthesis removes, and the RTL comparison alone, rerun on the same
database (``signoff run ... --only rtl -D variant=nodrt``), passes every item but its stale
pending row, since removed. It is not a full proof: 85 of 68,626 compare points rest on 20,000
random cycles, and 13 registers behind the [[retimed]] bits (the unit check's ``near`` flags,
``u_engine.buffer_busy`` and 8 more) never changed in those cycles.
