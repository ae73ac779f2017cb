r08: padded placement, layer-weighted global route, first detailed-routed database
==================================================================================

RTL at df6ef39, flow at 7b06c9e. The run takes the configuration of r07 with three changes that
r07's first detailed-route iteration called for (68,660 violations, most of them end-of-line
keep-outs and shorts on M2 and M3 where the pins of abutting cells crowd them):

- every standard cell is padded by one site on each side in global and in detailed placement.
  Standard cells fill 15,600 of the 42,200 um2 beside the macros, so the padding costs no
  outline;
- the global route holds back 45% of M2 and 35% of M3, 15% of M4 and M5, and 10% of M6 and M7,
  where r07 held back 15% of every layer. r07's global route had filled M3 to 43% and M2 to 31%
  of their capacity against 13% of M7;
- the core is pinned to the frozen outline, so the die is 283.932 x 219.510 um (62,326 um2), as
  declared at RTL freeze.

Placement
---------

From ``make place`` (``stage_paths.txt``), placement parasitics, SS, func:

.. code-block:: text

   instances                  109873
   utilization                  56.7 %
   worst setup slack (slow)    -46.9 ps
   total negative slack        -46.9 ps

   stage           slack_ps  stage_ps  logic_ps  cells  start -> end
   worst              -46.9     973.8     483.8     21  out_ready -> u_output.event_cu_done_reg/D
   adder              243.0     677.7     555.2     31  u_engine.r2_data[30]_reg/QN -> u_engine.r3_data[38]_reg/D
   hazard stall       154.7     771.6     678.2     27  u_engine.u_issue.stall_valid_held_reg/QN -> u_engine.cand_shift_held[0]_reg/D

The only setup miss is the port path from ``out_ready``, as in r07 (-39.5 ps there). The hazard
stall still has 678.2 ps of logic, 28.2 ps over its 650 ps budget.

Clock tree
----------

The scan chains, reordered by clock leaf after the tree, change leaf 3,720 times against 18,250
in their order by location. Hold repair started from 4,757 endpoints and -93.4 ps at the fast
corner and stopped at -1.7 ps (RSZ-0064, not within the 10 ps margin), on the write data of an
index-map buffer (``u_decoder.g_index[1].u_sram.u_macro/wd_in[8]``); setup read -2.2 ps after it.
The stage took 10.6 minutes.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              788061        319073           40.49%             2 /  0 / 40
   M3             1272524        640214           50.31%             0 /  1 /  1
   M4             1314524        418255           31.82%             4 /  1 / 124
   M5             1500208        577449           38.49%             0 /  1 /  6
   M6             1506749        525155           34.85%             2 /  0 / 295
   M7             1509843        254996           16.89%             0 /  0 /  0
   Total          7891909       2735142           34.66%             8 /  3 / 466

Demand moved up as intended: against r07, M2 carries 17% less and M3 11% less, M4 to M7 between
12% and 49% more. Overflow is 466 against 353, most of it on M6, the only layer that crosses the
macro columns east to west, and on M4.

At global-route parasitics, setup read -35.7 ps before repair (r07: -172.0 ps) and +5.2 ps after
it and its reroute (r07: -141.9 ps over 756 endpoints); hold read -26.4 ps (r07: -53.3 ps). The
stage took 10.4 minutes (pin access, global route, setup repair, reroute).

Detailed routing
----------------

Detailed routing ran with 14 threads. The first iteration took 33 minutes and left 38,349
violations (r07: 50 minutes, 68,660), the M2 keep-outs down from 17,964 to 11,373 and the M2
shorts from 7,189 to 2,600. The count then fell fast and stalled:

.. code-block:: text

   iteration      0       1      2     3     4     5     6     7
   violations  38,349  7,362  6,130   261   106    74    73    73
   minutes       33      35     20     7.5   1.5   3.6  10.9  10.7

From the sixth iteration on, each iteration ran about 11 minutes on a single thread over the same
spot, and at that pace the bound of 30 iterations would have ended past the time left for the
sign-off run. That run was stopped in its eighth iteration, and the stage was bounded at
iteration 5 and run again from the same global route; with 14 threads fixed it repeated the
counts above exactly and wrote its database after 80 minutes, peaking at 47.8 GB with the
swap file taking the excess.

The 74 violations that remain lie in one strip, between x = 60 and 80 um, along the escape SRAMs'
column (x = 62.4 um), which faces the west column of predictor lists and index-map buffers across a
narrow channel: on M6 27 shorts, 2 spacing and 3 keep-out violations; on M4 22 spacing and 9 end-of-
line violations; 9 on M5 and 2 on V5. Of them, 49 lie between y = 100 and 120 um, level with the
mid-height channel of the SRAM columns, 7 between y = 80 and 100 um and 18 between y = 20 and 40 um.
The global route's overflow crowds the same strip: 369 of the 400 congested places in its report lie
between x = 40 and 80 um. The next floorplan is to widen the room between those two columns; routing
further on the same placement only spends time.

Sign-off, whole, on the routed database
---------------------------------------

Fill, the final report and GDS followed (``make signoff RECORD=--record SIGNOFF_CORES=12``), and
the whole sign-off run judged the routed GDS in both modes. The verdict is SIGNOFF FAIL, and
``runs/signoff.csv`` holds its figures (wire length 1.586 m, 145.4 mW).

.. code-block:: text

   PASS  lock, design, size, structure, bench (16 of 16), placement, coverage, grid, equiv,
         crossings, gatesim (24 of 24), macros, mutants, drc (3 of 3), exceptions, constrained,
         sdc, rtl, goals
   FAIL  power, corners, parasitics  only on their r07 pending rows ("nothing fails under the
                                     pending row"), since removed
   OPEN  routing      74 rule violations in violations.txt and 28 shorts, in the strip above
   OPEN  lvs          23 shorts
   OPEN  ir           drop/VDD 3.2323 %, drop/VSS 3.7419 % (at most 3)
   OPEN  slack        setup/func/SS -0.055273 ns, 28 of 46,106 endpoints;
                      hold/func/FF -0.040306 ns, 354 endpoints (the same in shift)
   OPEN  clocks       port_skew/func/SS/clk 0.098431 ns (at most 0.049); slew/TT 189.15 ps
                      (at most 60), 204 of 22,010 pins
   OPEN  electrical   slew/SS 2,628 pins over, worst u_lanes.cell_2112/A2 0.7387 ns;
                      capacitance 1 pin, u_scoreboard.written[269]_reg/QN 51.26 fF

This is the first whole run on a detailed-routed GDS. The signoff DRC of the GDS passes, and so
do sdc, constrained and exceptions, which could not run on r07's global-routed database. The
routed database had no repair after routing, so slew, hold and setup stand as global routing and
the tree left them, at extracted parasitics. Every open check is in ``signoff/pending``.

ECO trial
---------

The ECO stage (``make eco``, variant ``eco``) was run on this database beside the sign-off run, with
3 threads. Extraction took 3 minutes. At the extracted parasitics it read setup -55.3 ps and hold
-40.3 ps, like sign-off. repair_design buffered 495 nets (719 buffers, 135 resized, 4.7 minutes),
hold repair inserted 75 buffers (4.0 minutes) and setup repair resized 8 cells, inserted 2 buffers
and removed 6 buffers (0.9 minutes), for setup +6.4 ps and hold +10.0 ps with the changed nets
estimated from their global route. Legalizing only the new cells moved none more than 19.2 um. The
repair added 1,593 instances and left 3,366 nets to route again. The detailed route of those nets
reached 10% of its first iteration after 9.5 minutes at 26.7 GB, and was stopped there, since the
machine's memory and swap were nearly full with the sign-off run beside it. It is the next run's
first step, with 14 threads and nothing beside it.
