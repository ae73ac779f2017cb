r09: west column opened at mid-height, denser supply mesh, repair after routing
==============================================================================

RTL at ef96756, flow at 19dd5f0. The run follows r08's routing violations, IR drop,
clock and timing misses to their causes:

- the west column (predictor lists and index-map buffers) stood back to back with the escape SRAM
  column and was closed from y = 39 to 180 um, so the escape column's mid-height channel ended
  against it. 49 of r08's 74 routing violations lay there. The predictor lists now stand below
  the channel and the index-map buffers above it, so M2 and M4 cross both columns at
  y = 104 to 115 um;
- r08's worst VDD drop (3.23%) lay in the south-east corner, 47 um from the nearest VDD bump, and
  its worst VSS drop (3.74%) on the west column. The M8 and M9 straps now stand at a 5.4 um
  pitch (10.8 before), and the west column's 256x32 buffers take the register files' M5 pitch of
  1.08 um (5.0 before);
- a gated group's leaf buffer in r08 stood at its branch point, 83 um from its twelve registers,
  and their clock slew reached 189 ps at TT. Clock wires over 60 um now get a buffer after the
  tree;
- the port registers that arrive more than 25 ps before the mean of their group get a clock
  buffer of their own, against r08's port skew of 98 ps;
- ``out_ready`` reached the CU counter's event flop across the die behind a half-cycle budget.
  The RTL now registers the transfer beside the port (``runs/rtl_freeze.rst``);
- the base flow repairs slew, capacitance, hold and setup after detailed routing at extracted
  parasitics, and routes the changed nets again (``flow/post_route.tcl``).

Placement
---------

From ``make place`` (``stage_paths.txt``), placement parasitics, SS, func:

.. code-block:: text

   instances                  109759
   utilization                  56.7 %
   worst setup slack (slow)     15.8 ps
   total negative slack          0.0 ps

   stage           slack_ps  stage_ps  logic_ps  cells  start -> end
   worst               15.8     910.4     829.7     23  u_dispatch.seq_valid_reg/QN -> u_scoreboard.written[2025]_reg/D
   adder              269.1     650.8     562.7     31  u_engine.r2_data[1]_reg/QN -> u_engine.r3_data[4]_reg/D
   hazard stall       180.5     745.9     664.9     27  u_engine.u_issue.stall_valid_held_reg/QN -> u_engine.cand_order_held[2]_reg/D

The port path from ``out_ready`` is gone from the worst paths (r08: -46.9 ps), and placement meets
setup. The hazard stall has 664.9 ps of logic, 14.9 ps over its 650 ps budget (r08: 678.2 ps).

Clock tree
----------

.. code-block:: text

   [INFO RSZ-0048] Inserted 126 buffers in 110 nets.
   [INFO FLW-0961] scan chains reordered by clock leaf: 18151 leaf changes along the chains before, 3742 after
   [INFO FLW-0973] port registers: 1505, mean clock arrival 552.1 ps, 34 early groups buffered
   [INFO RSZ-0046] Found 4394 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 50 hold buffers.
   worst slack min 4.00

The clock-net repair buffered 110 nets longer than 60 um with 126 buffers. Hold repair ended at
+4.0 ps, short of its 10 ps margin (r08: -1.7 ps), and setup is met. On r08's tree the buffering
of early port registers, tried at placement estimates, cut the port registers outside 49 ps of
their mean from 521 to 273; moving late groups up to their leaf's parent net overloaded that net
and made them later, so it was dropped. The stage took 15.3 minutes (r08: 10.6).

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              787269        315466           40.07%             1 /  0 /  9
   M3             1273897        644218           50.57%             0 /  0 /  0
   M4             1314302        403477           30.70%             2 /  0 / 32
   M5             1495279        554773           37.10%             0 /  0 /  0
   M6             1499552        494348           32.97%             2 /  0 / 59
   M7             1507189        256277           17.00%             0 /  0 /  0
   Total          7877488       2668559           33.88%             5 /  0 / 100

Overflow fell from 466 to 100, on M6 from 295 to 59. The congestion report names 86 places, all
horizontal: 47 at x = 54 to 84 um (40 of them at y = 80 to 120 um, where the channel through the
two west columns opens into zone L) and 39 at x = 200 to 240 um around the prediction column's
channel (35 at y = 100 to 140 um). Both are mouths of mid-height channels, 10.8 um wide. At
global-route parasitics setup read -85.7 ps before repair and +5.2 ps after it; hold read
-44.2 ps. Detailed routing was started on this, with the two places named here.

Detailed routing
----------------

Detailed routing ran with 14 threads and the stock bound of 30 iterations, and reached zero
violations in its ninth iteration, after 104 minutes and a peak of 47.8 GB:

.. code-block:: text

   iteration      0       1      2     3    4    5    6    7    8
   violations  39,016  7,174  6,270  354   38    8    7    7    0
   minutes      32.8   35.8   20.2   8.8  1.8  1.8  0.4  0.3  2.0

The first three iterations match r08's (38,349, 7,362 and 6,130), whose violations came from the
pins' access everywhere; from the fourth on, where r08 held at 73 in the strip along the escape
column, the count fell to zero.

Repair after routing
--------------------

Extraction of the routed database took 3 minutes in a session of its own. At its parasitics the
repair stage read setup -32.3 ps (TNS -0.377 ns) and hold -65.6 ps:

.. code-block:: text

   [INFO RSZ-0034] Found 445 slew violations.
   [INFO RSZ-0039] Resized 133 instances.
   [INFO RSZ-0038] Inserted 623 buffers in 445 nets.
   [INFO RSZ-0046] Found 1614 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 91 hold buffers.
   [INFO RSZ-0094] Found 42 endpoints with setup violations.
   [INFO RSZ-0059] Removed 2 buffers.
   [INFO RSZ-0051] Resized 11 instances: 0 up, 0 up match, 0 down, 11 VT
   [INFO FLW-0975] repair after routing: 1714 instances added, 3667 nets to be routed again

Hold repair ended at -1.4 ps on ``u_writer.in_data[9]_reg/D``, short of its 10 ps margin, and
setup repair at +6.1 ps, with the changed nets estimated from their global route. The detailed
route of the changed nets took 55 minutes: its first iteration reopened 23,598 violations around
them, and the next fell to 1,701, 1,020, 42, 3, 3 and 0. The stage took 72 minutes in all.

Sign-off, whole, on the repaired database
----------------------------------------

Fill, the final report and GDS followed (``make signoff RECORD=--record SIGNOFF_CORES=12``), and
the whole sign-off run judged the GDS in both modes. The verdict is SIGNOFF OPEN, and
``runs/signoff.csv`` holds its figures (wire length 1.552 m, 145.4 mW, cell area 17,426 um2).

.. code-block:: text

   PASS  lock, design, size, structure, bench (16 of 16), placement, coverage, equiv, crossings,
         grid, gatesim (24 of 24), lvs, macros, mutants, power, parasitics, corners, ir, drc,
         routing, rtl, constrained, sdc, exceptions, goals
   OPEN  slack        setup/func/SS -0.051755 ns, 12 of 46,110 endpoints, 0.2562 ns in all;
                      hold/func/FF -0.002687 ns, wb_data[9] to u_writer.in_data[9]_reg/D
   OPEN  clocks       port_skew/func/SS/clk 0.076203 ns (at most 0.049), 147 of 1,517 port
                      registers; slew/func/TT 71.346 ps (at most 60), 5 of 22,012 pins
   OPEN  electrical   slew/func/SS 87 pins over, worst u_builder.cell_4081/B2 0.4627 ns

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - routing violations, shorts
     - 74, 28
     - 0, 0
   * - LVS shorts
     - 23
     - 0
   * - IR drop VDD, VSS
     - 3.23%, 3.74%
     - 2.08%, 1.61%
   * - setup at SS
     - -55.3 ps, 28 endpoints
     - -51.8 ps, 12 endpoints
   * - hold at FF
     - -40.3 ps, 354 endpoints
     - -2.7 ps, 1 endpoint
   * - clk port skew at SS
     - 98.4 ps, 170 registers over
     - 76.2 ps, 147 registers over
   * - clock slew at TT
     - 189 ps, 204 pins over
     - 71.3 ps, 5 pins over
   * - slew pins over at SS
     - 2,628
     - 87
   * - capacitance pins over
     - 1
     - 0

The worst setup path runs from ``u_builder.palette_length[2]`` to ``list_write_data[16]``. A
buffer with ten loads on long wires gives the far pins 100 ps of slew, one AO21 there takes
229 ps, and a hold buffer (HB4xp67, 118 ps) sits on the same path; the launch clock also comes
37 ps after the capture clock. Those far pins are the ones over the slew limit, on nets that the
repair's own detailed route rerouted, so a second round of slew and setup repair at the final
extraction is the next step. The one hold miss is the write-back port input ``wb_data[9]``, where
hold repair ended 1.4 ps short at the repair's estimate.

The port registers that arrive late are the output registers and the pass-through stages in the
east corners; the early groups that got their own clock buffer are no longer the outliers. The
clock slew left is on five registers of ``u_writer``.

Not run on r09: the synthesis that keeps the state machines' encoding, which landed after this
run, and the 1.06 GHz ECO.

Own checks on the final database
--------------------------------

``make signoff`` ran the own checks on the same final database after the sign-off run. The
clock report (``make clock-report``, SS, with the final SPEF) reads:

.. code-block:: text

   clock    group            count      min      max     mean     skew levels
   clk      all              21934    530.0    738.7    595.1    208.7 13-19
   clk      free flops       10167    530.0    649.8    566.6    119.8
   clk      gated flops      11751    570.0    738.7    619.7    168.7
   clk      macros              16    555.9    616.5    578.8     60.6
   clk      gate inputs        300    355.7    608.0    539.7    252.4
   reg_clk  all                 94    497.1    552.4    533.4     55.3 18-19
   boundary clk to reg_clk: launch minus capture arrival on a path from 19.4 to 29.3 ps

The gated flops arrive 53 ps after the free ones on average, and the clock gates' inputs still
spread over 252 ps, which is where the port skew comes from.

Every own check passed: check-placed in 79 s (SLVT share 11.12%, utilization 59.40% from 52.04%
at the start, floorplan with 16 chains of 92 to 1,461 flops), the clock report in 257 s, the scan
shift simulation through all sixteen chains in 313 s and the four-state run in 11 s.
