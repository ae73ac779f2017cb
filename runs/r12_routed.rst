r12: r11's detailed route with a narrower and more targeted repair after routing
===============================================================================

RTL at ef96756, flow up to the detailed route as in r11 (the stages before the repair after
routing kept r11's databases, since their inputs' content did not change). Only the repair after
routing changed (flow at 5bd9e8a: ``flow/post_route.tcl`` and ``flow/route_patch.tcl``, which the
1.06 GHz ECO now shares). Figures come from ``build/flow/logs/post_route.log`` and the later logs
named in each section. The record is written while the run goes on; each section names what had
been read when it was written.

Causes taken up from r11
------------------------

Read from r11's sign-off report and from an OpenROAD session on r11's final database with its
SPEF at both corners (a script run by hand; its results are quoted):

- port skew 77.6 ps at SS on 11 of 1,514 port registers. The worst,
  ``u_registers.stall_count_q[4]``, heads a scan chain: ``scan_in[2]`` makes it a port register.
  The flow's own balancing after the tree (``flow/cts.tcl``) counted only the functional ports'
  registers, and against their own mean, while sign-off counts every register of ``clk``;
- clock slew 61.8 ps at TT on the four registers of one leaf (``clknet_3_6__leaf__12187_``,
  BUFx12, eight loads), 72.5 ps at SS after the detailed route; the repair's resizing of leaf
  drivers started at 70 ps at SS and read this leaf under it before the route;
- hold -17.5 ps at FF at an SRAM address input with one leftover buffer ahead of it;
- setup -6.1 ps after the route, where the repair had left +15.6 ps at a margin of 15 ps;
- two slew pins after the route, where the repair had met 80% of the limit;
- 47,057 nets rerouted for 2,165 changed instances, because every instance within a micron in
  both directions (four rows up and down) had its nets rerouted.

Changes
-------

- Slew and capacitance are repaired to 70% of their limits, setup to a margin of 25 ps.
- After the repairs, a port register of ``clk`` that arrives more than 42 ps after the mean of all
  ``clk`` registers (late arrivals at SS, which read that mean at 516.5 ps where sign-off reads
  485.2) moves to a net of its own clock tree (under the same gate or the port) within 30 um whose
  loads arrive nearest the mean, a leaf or a net above the leaves, at most four registers a net,
  if setup at its inputs has the earlier capture to spare. The scan enable is left out of the
  ports, since it is held by case analysis in the functional mode and would make every scan flop
  a port register.
- Hold that the repair leaves gets a buffer ahead of each endpoint under 3 ps of slack with 40 ps
  of setup to spare, in up to four passes (r11: one pass below 0 ps).
- Leaf drivers are resized from 60 ps of clock slew at SS (r11: 70 ps).
- The nets of the changed cells' neighbours are rerouted in a narrower neighbourhood than r11's
  (see the tries below); the third try went back to r11's.

First try: the same row only
----------------------------

The first try rerouted the nets of cells in the same row within 0.5 um only (9,872 nets beside
the 5,628 changed ones). Its detailed route stopped at 70% of its first iteration, about nine
minutes in, with ``[ERROR DRT-1231] Pin u_lanes.palette_q\[59\]_reg/SI does not have access
point``, the pin of r11's first try. The restart loop did not catch it, because the Tcl error
carries only the code.

Second try: the adjacent rows too, and a restart
------------------------------------------------

The second try rerouted the nets of cells within 0.5 um in the same and the adjacent rows, and
on DRT-1231 read the pin from the session's log, rerouted the nets of its instance and of every
cell within a micron of it, four rows up and down, and started the router again. Its repair gave
the figures below (the same as the first try's, which the fixed thread count repeats). The router
stopped on the same pin after about nine minutes, rerouted 46 nets around it and started again:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lanes.palette_q\[59\]_reg/SI does not have access point
   [WARNING FLW-0983] no access point on u_lanes.palette_q\[59\]_reg/SI: 46 nets of its instance and its neighbours are routed again (attempt 1)
   [INFO DRT-0199]   Number of violations = 120712.
   [INFO DRT-0199]   Number of violations = 53063.
   ...
   [INFO DRT-0199]   Number of violations = 44328.    (iterations 3 to 21, none of them longer than 10 s)

From the third iteration on, every iteration kept 44,328 violations (shorts on M2 to M7) and took
seconds: the second start in the same session did not work on them. The run was stopped in the
21st iteration. The script now runs the router once a session and takes r11's neighbourhood (a
micron, four rows up and down), the only one seen to route clean; the restart is gone.

.. code-block:: text

   worst slack max -54.36          (at 5_2_drt's extraction, before the repair)
   worst slack min -11.82
   [INFO RSZ-0034] Found 1349 slew violations.
   [INFO RSZ-0039] Resized 767 instances.
   [INFO RSZ-0038] Inserted 1524 buffers in 894 nets.
   [INFO RSZ-0046] Found 630 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 465 hold buffers.
   [INFO RSZ-0094] Found 558 endpoints with setup violations.
   [INFO RSZ-0051] Resized 108 instances: 24 up, 0 up match, 0 down, 84 VT
   [INFO FLW-0967] clk: mean register clock arrival 516.6 ps, 1525 port registers, 155 late, 30 moved
   [INFO FLW-0980] hold leftovers, pass 1: 17 endpoints under 3.0 ps buffered
   [INFO FLW-0980] hold leftovers, pass 2: 10 endpoints under 3.0 ps buffered
   [INFO FLW-0980] hold leftovers, pass 3: 5 endpoints under 3.0 ps buffered
   [INFO FLW-0980] hold leftovers, pass 4: 2 endpoints under 3.0 ps buffered
   worst slack max 24.25
   worst slack min -18.26
   [INFO FLW-0978] clock slew pass 1: 4 leaf drivers one size up
   [INFO FLW-0978] clock slew pass 2: 4 leaf drivers one size up
   [INFO FLW-0978] clock slew pass 3: 3 leaf drivers one size up
   [INFO FLW-0975] repair after routing: 2152 instances added, 3026 new, moved or resized, 5628 nets to be routed again
   [INFO FLW-0982] 25556 more nets of neighbours within 0.5 um, in their row and the rows above and below, to be routed again

Of the 155 late port registers, 30 moved, among them ``u_registers.stall_count_q[4]`` (+81.6 ps,
to a leaf 45.7 ps earlier) and ``u_builder.flags[83]`` (+50.4 ps, 79.2 ps earlier). 125 stayed
(FLW-0970: no clock net of their tree within 30 um nearer the mean), most of them the output
registers behind ``u_output``'s gate at +42 to +47 ps here, about +40 to +44 ps at sign-off's
measure. Hold stayed at -18.26 ps after the four passes; the third try runs up to eight.

Third try: r11's neighbourhood, eight hold passes
-------------------------------------------------

The repair repeated the figures above up to the hold leftovers, which now ran to the eighth pass;
one endpoint took a buffer in each of passes 4 to 7:

.. code-block:: text

   [INFO FLW-0980] hold leftovers, pass 4: 2 endpoints under 3.0 ps buffered
   [INFO FLW-0980] hold leftovers, pass 5: 1 endpoints under 3.0 ps buffered
   [INFO FLW-0980] hold leftovers, pass 6: 1 endpoints under 3.0 ps buffered
   [INFO FLW-0980] hold leftovers, pass 7: 1 endpoints under 3.0 ps buffered
   [INFO FLW-0980] hold leftovers, pass 8: 0 endpoints under 3.0 ps buffered
   [INFO FLW-0980] hold left by the repair: 37 buffers ahead of endpoints
   worst slack max 24.25
   worst slack min 3.10
   [INFO FLW-0975] repair after routing: 2155 instances added, 3029 new, moved or resized, 5631 nets to be routed again
   [INFO FLW-0982] 54791 more nets of neighbours within a micron, four rows up and down, to be routed again

Detailed route, fill and finish: ``0 routing violations left`` after nine iterations (60,593,
6,973, 4,203, 466, 171, 56, 4, 4, 0), the repair stage 3,347 s in all; fill cells 21 s, the final
report and GDS 396 s.

Timing in the flow's own session
--------------------------------

An OpenROAD session on r12's final database (flow constraints, both corners, the final SPEF; a
script run by hand) read setup -16.09 ps at ``u_builder.cell_11563/ENA`` and -8.09 ps at
``u_builder.list_write_data[9]_reg/D``, hold -0.39 ps at ``u_window.g_bank[3]``'s ``addr_in[0]``,
and three slew pins (``u_window.cell_6/A`` 284.1 ps, ``hold29149/Y`` 283.6 ps,
``u_writer.in_column[2]_reg/D`` 255.3 ps). The repair had read setup +24.25 ps before the
detailed route: the reroute of 60,422 nets cost 40 ps on the clock gate's enable path, about twice
what it cost in r11 (+15.6 to -6.1 ps).

Sign-off
--------

``make signoff-base RECORD=--record SIGNOFF_CORES=8`` (at b553eef; the base's stages were up to date), whole run of ``signoff/bandolier_scc.toml`` on r12's GDS:

.. code-block:: text

   SIGNOFF OPEN bandolier_scc (not signed off): 25 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

   fail setup/func/SS: -0.016092 ns, u_builder.state[0]_reg/QN to u_builder.cell_11563/ENA;
        2 of 46080 endpoints miss, by 0.02418 ns in all
   fail hold/func/FF: -0.000388 ns, u_writer.own_write_word[0]_reg/QN to
        u_window.g_bank[3].u_sram.u_macro/addr_in[0]; 1 of 46080 endpoints miss
   fail slew/func/SS: 3 pins over; worst u_window.cell_6/A 0.284 ns, hold29149/Y 0.2836 ns
   fail port_skew/func/SS/clk: 0.050567 ns (at most 0.049), u_output.fifo_count[2]_reg/CLK at
        0.5359, mean 0.4853; 23 of 1514 port registers over
   port_skew/func/TT/clk: 0.041613 ns, 0 over;  port_skew/func/FF/clk: 0.036338 ns, 0 over
   slew/func/TT: 51.504 ps (at most 60), u_output.fifo_data[7][118]_reg/CLK; 0 of 21997 pins over
   ir drop/VDD: 2.095 %, 14.7 mV at clkbuf_leaf_701_clk_regs (280.962, 14.85)
   ir drop/VSS: 1.7137 %, 12 mV at u_builder.g_list[1].u_regfile.u_macro (48.838, 90)
   power 145.02 mW; drc, lvs, routing, equiv, rtl, gatesim (24 of 24) pass

``record`` wrote the run's figures to ``runs/signoff.csv`` and compared none. Own checks on the
same database: SLVT 11.26% (12,404 of 110,125 cells), utilization 60.35%, floorplan, clock
report, scan shift and four-state pass.

Clock report (``make clock-report``, SS):

.. code-block:: text

   clock    group            count      min      max     mean     skew levels
   clk      all              21919    475.4    612.0    516.9    136.6 11-16
   clk      free flops       10152    494.6    595.1    518.8    100.5
   clk      gated flops      11751    475.4    612.0    515.2    136.6
   clk      macros              16    518.9    595.2    551.0     76.3
   clk      gate inputs        300    307.3    527.9    450.5    220.7
   reg_clk  all                 94    474.4    502.5    493.1     28.1 17-17

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off)
     - r11
     - r12
   * - setup at SS
     - -6.1 ps, 3 endpoints
     - -16.1 ps, 2 endpoints
   * - hold at FF
     - -17.5 ps, 4 endpoints
     - -0.4 ps, 1 endpoint
   * - clk port skew at SS
     - 77.6 ps, 11 registers
     - 50.6 ps, 23 registers
   * - clock slew at TT
     - 61.8 ps, 4 pins
     - 51.5 ps, none over
   * - slew pins at SS
     - 2
     - 3
   * - IR drop VDD, VSS
     - 2.09%, 1.71%
     - 2.10%, 1.71%
   * - nets rerouted by the repair
     - 51,105
     - 60,422

What failed or stayed open, and why
-----------------------------------

- Setup: the repair met +24.3 ps at its estimate, and the reroute of the changed cells'
  neighbourhoods lengthened the clock gate's enable path by 40 ps. The neighbourhood is as wide as
  it is because narrower ones met DRT-1231.
- Port skew: 125 late port registers found no earlier clock net of their tree within 30 um,
  among them the output FIFO's ungated registers on ``clknet_leaf_544_clk_regs`` and
  ``clknet_leaf_545_clk_regs``, now the worst at 1.6 ps over the limit.
- Slew: three nets came out longer after the detailed route than the 70% margin allowed for.
- Hold: the eight passes brought the SRAM input to +3.1 ps at the estimate; the route left -0.4 ps.
