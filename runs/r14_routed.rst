r14: both rounds of repair after routing under the present scripts
===================================================================

RTL at ef96756, flow up to the detailed route as in r11 (``5_2_drt.odb``, whose stages were up to
date by their inputs' content). r14 runs the whole repair after routing from that database with
the scripts at ff16156: the first round, the threshold swaps on the clock branches, the second
round, fill and finish, all from one ``make finish``. r13's first round was r12's database, made
at b553eef under older scripts; r14 replaces it, so that the base's final database comes from the
committed scripts alone.

Changes since r13
-----------------

- The base's detailed route of a patch gets the 1.06 GHz ECO's retry after DRT-1231: the session
  writes the database as it stood before the route and the pin, and make starts a new session
  that reroutes the pin's neighbourhood too and routes again, up to three times
  (``flow/patch_route.tcl`` and ``flow/route_retry.tcl``, which were the fast round's own scripts,
  and the ``flow_routed_step`` macro in ``flow/flow.mk``).
- Both rounds, not only the second, reroute the neighbourhoods of the pins in
  ``flow/access_pins.txt``, which gained the two scan-enable pins that fast-r13's route met.

First round
-----------

From ``build/flow/logs/post_route.log`` (at 5_2_drt's extraction):

.. code-block:: text

   worst slack max -54.36
   worst slack min -11.82
   [INFO RSZ-0034] Found 1349 slew violations.
   [INFO RSZ-0038] Inserted 1524 buffers in 894 nets.
   [INFO RSZ-0046] Found 630 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 465 hold buffers.
   [INFO RSZ-0094] Found 558 endpoints with setup violations.
   [INFO RSZ-0051] Resized 108 instances: 24 up, 0 up match, 0 down, 84 VT
   [INFO FLW-0967] clk: mean register clock arrival 516.6 ps, 1525 port registers, 155 late, 30 moved
   [INFO FLW-0980] hold left by the repair: 37 buffers ahead of endpoints
   worst slack max 24.25
   worst slack min 3.10
   [INFO FLW-0975] repair after routing: 2155 instances added, 2961 new, moved or resized, 5494 nets to be routed again
   [INFO FLW-0982] 54121 more nets of neighbours within a micron, four rows up and down, to be routed again
   [INFO FLW-0987] 88 more nets around 4 pins found without access point before

The detailed route ended with ``0 routing violations left`` after nine iterations (51,445, 6,252,
4,063, 533, 82, 20, 17, 17, 0) in 46 min 34 s at 14 threads, peak 47.8 GB; the round took 3,478
s. It rerouted 59,703 nets, close to r12's 60,422: with a threshold swap no longer counted as a
change, the first round's reroute is still ruled by its 2,155 new instances and their
neighbours.

Clock branches
--------------

``build/flow/logs/clock_branches.log`` (at the first round's extraction):

.. code-block:: text

   worst slack max -7.37
   worst slack min -1.29
   [INFO FLW-0964] clk: 139 port registers more than 38.0 ps after the mean of 516.6 ps, 36 drivers above them, 32 swapped to SL, 4 SL already
   worst slack max -3.59
   worst slack min -1.29

The first round's route cost 31.6 ps of setup (+24.25 ps before it, -7.37 ps after), where r12's
cost 40.4 ps (+24.3 to -16.1).

Second round
------------

``build/flow/logs/post_route2.log``:

.. code-block:: text

   worst slack max -3.59
   worst slack min -1.29
   [INFO RSZ-0034] Found 122 slew violations.
   [INFO RSZ-0038] Inserted 154 buffers in 103 nets.
   [INFO RSZ-0046] Found 101 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 90 hold buffers.
   [INFO RSZ-0094] Found 26 endpoints with setup violations.
   [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
   [INFO FLW-0980] hold left by the repair: 0 buffers ahead of endpoints
   worst slack max 15.01
   worst slack min 10.01
   [WARNING FLW-0977] clock driver clkbuf_leaf_37_clk_regs (BUFx24_ASAP7_75t_L) has no larger size
   [WARNING FLW-0977] clock driver clkbuf_leaf_522_clk_regs (BUFx24_ASAP7_75t_L) has no larger size
   [INFO FLW-0978] clock slew pass 1: 4 leaf drivers one size up
   [INFO FLW-0978] clock slew pass 2: 2 leaf drivers one size up
   [INFO FLW-0978] clock slew pass 3: 0 leaf drivers one size up
   [INFO FLW-0975] repair after routing: 243 instances added, 268 new, moved or resized, 503 nets to be routed again
   [INFO FLW-0982] 11658 more nets of neighbours within a micron, four rows up and down, to be routed again
   [INFO FLW-0987] 292 more nets around 4 pins found without access point before

Its detailed route stopped in the third iteration (31,239, then 3,615 violations) with

.. code-block:: text

   [ERROR DRT-1231] Pin u_engine.r3_data\[109\]_reg/SI does not have access point
   [WARNING FLW-0983] 5_2_route: no access point on u_engine.r3_data\[109\]_reg/SI; the database before the route is 5_2_route_preroute.odb

and make started the retry, the base's first (``build/flow/logs/post_route2_retry1.log``):

.. code-block:: text

   [INFO FLW-0986] 5_2_route: 1 pins without access point, 56 more nets around them to be routed again
   ... nine iterations: 31,310, 3,586, 2,271, 204, 34, 15, 10, 10, 0 violations
   [INFO FLW-0976] 5_2_route: 0 routing violations left

The retry's route took 35 min 52 s, peak 47.8 GB; the round took 4,271 s with the stopped first
try. Fill cells took 19 s, the final report and GDS 368 s. ``u_engine.r3_data[109]_reg/SI`` is
not added to ``flow/access_pins.txt``: the list is an input of this stage, and adding it would
make the base stale; the retry serves it.

Timing in the flow's own session
--------------------------------

An OpenROAD session on the final database (flow constraints, both corners, the final SPEF; a
script run by hand) read setup +5.22 ps at ``u_builder.cell_11563/ENA``, hold +8.09 ps at
``u_output.fifo_data[7][71]_reg/D``, no pin over its slew or capacitance limit, and the latest
port register ``u_output.out_x[12]`` at +43.8 ps (late arrival at SS over the mean), the earliest
``u_output.out_data[100]`` at -23.5 ps.

Sign-off
--------

``make signoff-base RECORD=--record SIGNOFF_CORES=12`` at ff16156, whole run of
``signoff/bandolier_scc.toml`` on r14's GDS (``signoff/pending`` held no base row):

.. code-block:: text

   SIGNOFF PASS bandolier_scc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS: 0.005218 ns, u_builder.state[0]_reg/QN to u_builder.cell_11563/ENA
   hold/func/FF: 0.008093 ns, u_engine.r3_data[71]_reg/QN to u_output.fifo_data[7][71]_reg/D
   port_skew/func/SS/clk: 0.039978 ns (at most 0.049), u_output.out_x[12]_reg/CLK at 0.525,
        mean 0.485; 0 of 1514 port registers over
   port_skew/func/TT/clk: 0.031953 ns;  port_skew/func/FF/clk: 0.030319 ns
   slew/func/TT: 56.338 ps (at most 60), u_builder.value_hits[58]_reg/CLK; 0 of 21997 pins over
   slew/func/SS: 0 pins over; worst u_window.cell_10/A 0.1926 ns (at most 0.25)
   capacitance/func/SS: 0 pins over; worst u_residual_input.cell_393/Y 13.96 fF (at most 23.04)
   ir drop/VDD: 2.0953 %, 14.7 mV at clkbuf_leaf_701_clk_regs (280.962, 14.85)
   ir drop/VSS: 1.7139 %, 12 mV at u_builder.g_list[1].u_regfile.u_macro (48.838, 90)
   power 145.08 mW; drc, lvs, routing, equiv, rtl, gatesim (24 of 24), mutants pass

``record`` wrote the run's figures to ``runs/signoff.csv``. Own checks on the same database, run
by the same target: SLVT 11.27% (12,440 of 110,368 cells), utilization 60.40%; the floorplan
check, the clock report, the scan shift simulation through every chain and the four-state run
pass.

Clock report (``make clock-report``, SS):

.. code-block:: text

   clock    group            count      min      max     mean     skew levels
   clk      all              21919    477.0    611.3    516.6    134.3 11-16
   clk      free flops       10152    495.9    588.3    518.0     92.4
   clk      gated flops      11751    477.0    611.3    515.2    134.3
   clk      macros              16    519.1    587.8    548.7     68.7
   clk      gate inputs        300    307.2    525.5    451.0    218.3
   reg_clk  all                 94    473.8    502.6    492.7     28.8 17-17

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure (sign-off)
     - r13
     - r14
   * - verdict
     - PASS, 28 pass
     - PASS, 28 pass
   * - setup at SS
     - +5.7 ps
     - +5.2 ps
   * - hold at FF
     - +7.4 ps
     - +8.1 ps
   * - clk port skew at SS
     - 39.5 ps
     - 40.0 ps
   * - clock slew at TT
     - 51.6 ps
     - 56.3 ps
   * - IR drop VDD, VSS
     - 2.10%, 1.71%
     - 2.10%, 1.71%
   * - power
     - 145.07 mW
     - 145.08 mW
   * - SLVT share
     - 11.27%
     - 11.27%
   * - nets rerouted, first and second round
     - 60,422 (r12's), 11,827
     - 59,703, 12,453
   * - DRT-1231 stops
     - none
     - 1, in the second round, routed clean in the retry

What stays open
---------------

- Clock slew at TT rose from 51.6 to 56.3 ps against 60, at ``u_builder.value_hits[58]_reg/CLK``;
  the second round's slew pass found ``clkbuf_leaf_37_clk_regs`` and ``clkbuf_leaf_522_clk_regs``
  at BUFx24, the largest size, and left them. Read after sign-off in an OpenROAD session on the
  final database (a script run by hand): the pin hangs on ``net22644``, which the tree's repeater
  ``wire22645`` (BUFx8, SL flavour) drives at (41.9, 91.0) um, with 13 loads over a box of 36.5 by
  15.9 um. Why it came out slower than in r13 was not read.
- Each round's reroute is ruled by the neighbourhoods of changed cells (54,121 of the first
  round's 59,703 nets), which the detailed route needs, since narrower neighbourhoods met
  DRT-1231.
