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
