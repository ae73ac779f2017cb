r13: a second round of repair after routing on r12's first round
================================================================

RTL at ef96756, flow up to the detailed route as in r11, first round of repair after routing as
in r12. r13 adds a second round at the extraction of the first one's routes (flow at 71d442e and
later, ``flow/post_route.tcl`` with ``POST_ROUTE_ROUND=2``). The record is written while the run
goes on; each section names what had been read when it was written.

The first round's database is r12's (``5_2_route.odb`` of r12, made by the flow at b553eef),
copied in as ``5_2_post_route1.odb``: the first round has not run again under the scripts of
this record. Its steps are r12's except for two changes made since, which it would meet if it ran
again: its procedures moved to ``flow/clock_patch.tcl``, and a threshold swap alone no longer
makes a cell "changed" for legalization and rerouting (``footprint_place`` in
``flow/route_patch.tcl``). The second change would reroute fewer nets in the first round, so a
first round under the present scripts would give another database than r12's.

Causes taken up from r12
------------------------

- Setup -16.1 ps after the route where the repair had left +24.3 ps: the reroute of 60,422 nets
  (the changed cells' and their neighbours') lengthened the worst path by 40 ps. A second round
  with a handful of changes reroutes far fewer nets.
- Hold -0.4 ps at an SRAM address input, and three slew pins whose nets came out longer after the
  route: both are left to the second round at extracted parasitics.
- Port skew 50.6 ps at SS against 49: the output unit's registers below the gate
  ``u_output.cell_3273`` (``clknet_4_*__leaf__64073_``) and on the ungated leaves
  ``clknet_leaf_544/545_clk_regs``. Read in an OpenROAD session on r12's final database with its
  SPEF (a script run by hand): the ungated leaves hang below a BUFx6f repeater
  (``wire22607``) with seven leaf buffers and 24.3 fF at 51 ps of slew, whose leaves take 57.6 ps;
  the gated branch runs through an ICGx1 and four repeaters inserted on the tree's nets.

First try: the second round with moves and sizing of the tree
-------------------------------------------------------------

The round repaired slew, hold and setup, moved late port registers to earlier nets as the first
round does, and then sized the drivers above late port registers one size up, in three passes.
From ``build/flow/logs/post_route2.log`` of that try:

.. code-block:: text

   worst slack max -16.09          (at the first round's extraction)
   worst slack min -0.39
   [INFO RSZ-0034] Found 104 slew violations.
   [INFO RSZ-0038] Inserted 126 buffers in 84 nets.
   [INFO RSZ-0032] Inserted 114 hold buffers.
   [INFO FLW-0967] clk: mean register clock arrival 516.9 ps, 1525 port registers, 136 late, 23 moved
   [INFO FLW-0964] clk, pass 1: 118 port registers more than 38.0 ps after the mean of 516.8 ps, 31 drivers above them one size up
   [INFO FLW-0964] clk, pass 2: 79 port registers more than 38.0 ps after the mean of 516.8 ps, 17 drivers above them one size up
   [INFO FLW-0964] clk, pass 3: 81 port registers more than 38.0 ps after the mean of 516.8 ps, 19 drivers above them one size up
   [INFO FLW-0980] hold left by the repair: 13 buffers ahead of endpoints
   worst slack max 14.95
   worst slack min 5.34
   [INFO FLW-0975] repair after routing: 253 instances added, 319 new, moved or resized, 596 nets to be routed again
   [INFO FLW-0982] 12903 more nets of neighbours within a micron, four rows up and down, to be routed again

The detailed route ended with 0 violations after 14 iterations. The whole sign-off run on that
database (``make signoff-base RECORD=--record``; its ``runs/signoff.csv`` was not kept, since the
database was replaced):

.. code-block:: text

   SIGNOFF FAIL bandolier_scc (not signed off): 25 passed; failed: electrical; open: slack, clocks
   fail pending/*: nothing fails under the pending row bandolier_scc:electrical: remove the row
   setup/func/SS +7.36 ps
   fail hold/func/FF: -0.017601 ns, u_dispatch.seq_tree[40]_reg/QN to
        u_engine.u_walker.tree_held[19]_reg/D; 21 of 46080 endpoints miss
   fail port_skew/func/SS/clk: 0.060339 ns (at most 0.049), u_output.out_data[95]_reg/CLK at
        0.5451, mean 0.4848; 74 of 1514 port registers over
   fail slew/func/TT: 78.19 ps (at most 60), u_reset_core_builder.settled_reg/CLK; 1 of 21997 pins over
   ir drop/VDD 2.096 %; power 145.10 mW; own checks pass

Setup and the slew pins were fixed, but the tree got worse. Read in an OpenROAD session on that
database and on the first round's, each with its own extraction (scripts run by hand):

- The hold miss sits behind ``clkbuf_leaf_171_clk_regs``, a load of ``net22601``, which the
  repeater ``wire22602`` drives. The sizing took ``wire22602`` from BUFx6f to BUFx8, which changed
  its net's signature, so the net was rerouted, and a late port register
  (``u_reset_core_builder.settled_reg``) had been moved onto it. The leaf buffer's stage, wire
  included, went from 37.9 to 62.6 ps at FF, with the net's wire capacitance only from 12.7 to
  14.1 fF: the rerouted net is far more resistive than the tree's own route. The moved register
  is the clock slew pin at 78.19 ps.
- The output unit's registers stood at +66.4 ps (late arrival at SS over the mean) after the
  route, from +55.3 ps in r12: 13 of the moves put registers onto nets above the leaves of the
  branch, whose added load made the branch below them later, and the resized drivers' nets were
  rerouted too.
- The later sizing passes read 79 and 81 registers late because a resized driver's nets are
  estimated from placement once it changes; in a trial on r12's final database at its
  extraction alone (no estimate), one pass on 38 drivers had left one register over 40 ps.

Second try: threshold swaps on the tree in a session of their own
----------------------------------------------------------------

The kit's R, L and SL flavours of a cell have the same size, pins and routing obstructions in
their abstract views; only the implant layers of the obstruction differ. So:

- a threshold swap alone no longer makes a cell changed: its nets keep their routes and its
  neighbours are not rerouted (``footprint_place`` in ``flow/route_patch.tcl``);
- the late branches are sped up by swapping their drivers to SL, in a session of its own between
  the rounds (``flow/clock_branches.tcl``) that reads the first round's database with its
  extraction and estimates nothing; the second round then reads its own extraction of the
  result, with the tree's routes intact;
- a driver above a port register that arrives less than 20 ps after mean - 38 ps stays as it is:
  in a trial on the first round's database, swapping the output unit's gate and the buffer below
  it took ``u_output.out_data[102]`` from -24.3 to -51.4 ps;
- the second round moves no register on the tree.

``build/flow/logs/clock_branches.log``:

.. code-block:: text

   worst slack max -16.09
   worst slack min -0.39
   [INFO FLW-0964] clk: 139 port registers more than 38.0 ps after the mean of 516.9 ps, 36 drivers above them, 32 swapped to SL, 4 SL already
   worst slack max -8.93
   worst slack min -0.39

In the trial session with the same selection, the latest port register went from +55.3 to +43.3
ps (late arrival at SS over the mean), no port register came earlier than -23.9 ps, and hold
stayed at -0.39 ps.

``build/flow/logs/post_route2.log``:

.. code-block:: text

   worst slack max -8.93
   worst slack min -0.39
   [INFO RSZ-0034] Found 104 slew violations.
   [INFO RSZ-0038] Inserted 126 buffers in 84 nets.
   [INFO RSZ-0046] Found 117 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 109 hold buffers.
   [INFO RSZ-0094] Found 23 endpoints with setup violations.
   [INFO RSZ-0051] Resized 7 instances: 1 up, 0 up match, 0 down, 6 VT
   [INFO FLW-0980] hold left by the repair: 0 buffers ahead of endpoints
   worst slack max 16.92
   worst slack min 10.01
   [INFO FLW-0975] repair after routing: 235 instances added, 259 new, moved or resized, 496 nets to be routed again
   [INFO FLW-0982] 11206 more nets of neighbours within a micron, four rows up and down, to be routed again
   [INFO FLW-0987] 125 more nets around 2 pins found without access point before

Detailed route, fill and finish: ``0 routing violations left`` after eight iterations (33,391,
3,613, 2,146, 294, 37, 10, 10, 0), the round 2,538 s in all, where r12's single round took 3,347
s; fill cells 18 s, the final report and GDS 377 s.

Timing in the flow's own session
--------------------------------

An OpenROAD session on the second try's final database (flow constraints, both corners, the final
SPEF; a script run by hand) read setup +5.70 ps at ``u_builder.cell_11563/ENA`` (the clock gate
enable that r12 missed by 16.1 ps), hold +7.42 ps at ``u_output.fifo_data[7][50]_reg/D``, no pin
over its slew or capacitance limit, and the latest port register ``u_output.out_x[12]`` at +43.2
ps (late arrival at SS over the mean; r12: +55.3 ps), the earliest ``u_output.out_data[100]`` at
-23.8 ps. The repair had read setup +16.92 ps before its detailed route: rerouting 11,827 nets
cost 11 ps, where r12's 60,422 cost 40.

Sign-off
--------

``make signoff-base RECORD=--record SIGNOFF_CORES=8`` (the scripts at 54006e1; the base's stages
were up to date), whole run of ``signoff/bandolier_scc.toml`` on the second try's GDS, with the
base's three rows taken out of ``signoff/pending`` before it started, since the flow's own session
had read none of their misses:

.. code-block:: text

   SIGNOFF PASS bandolier_scc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS: 0.005701 ns, u_builder.state[0]_reg/QN to u_builder.cell_11563/ENA
   hold/func/FF: 0.007415 ns, u_engine.r3_data[50]_reg/QN to u_output.fifo_data[7][50]_reg/D
   port_skew/func/SS/clk: 0.03946 ns (at most 0.049), u_output.out_x[12]_reg/CLK at 0.5246,
        mean 0.4852; 0 of 1514 port registers over
   port_skew/func/TT/clk: 0.03135 ns;  port_skew/func/FF/clk: 0.0299 ns
   slew/func/TT: 51.604 ps (at most 60), u_builder.value_hits[58]_reg/CLK; 0 of 21997 pins over
   slew/func/SS: 0 pins over; worst u_window.cell_10/A 0.1935 ns (at most 0.25)
   capacitance/func/SS: 0 pins over; worst u_residual_input.cell_393/Y 13.84 fF (at most 23.04)
   ir drop/VDD: 2.0953 %, 14.7 mV at clkbuf_leaf_701_clk_regs (280.962, 14.85)
   ir drop/VSS: 1.7139 %, 12 mV at u_builder.g_list[1].u_regfile.u_macro (48.838, 90)
   power 145.07 mW; drc, lvs, routing, equiv, rtl, gatesim (24 of 24), mutants pass

``record`` wrote the run's figures to ``runs/signoff.csv``. Own checks on the same database
(``make own-checks``, run by the same target): SLVT 11.27% (12,441 of 110,360 cells), utilization
60.39%; the floorplan check, the clock report, the scan shift simulation through every chain and
the four-state run pass.

Clock report (``make clock-report``, SS):

.. code-block:: text

   clock    group            count      min      max     mean     skew levels
   clk      all              21919    475.6    610.6    516.8    135.0 11-16
   clk      free flops       10152    495.8    590.0    518.4     94.2
   clk      gated flops      11751    475.6    610.6    515.3    135.0
   clk      macros              16    519.0    591.4    549.1     72.4
   clk      gate inputs        300    307.5    526.7    450.8    219.2
   reg_clk  all                 94    474.0    502.5    493.0     28.5 17-17

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (sign-off)
     - r12
     - r13, first try
     - r13
   * - verdict
     - OPEN, 25 pass
     - FAIL, 25 pass
     - PASS, 28 pass
   * - setup at SS
     - -16.1 ps, 2 endpoints
     - +7.4 ps
     - +5.7 ps
   * - hold at FF
     - -0.4 ps, 1 endpoint
     - -17.6 ps, 21 endpoints
     - +7.4 ps
   * - clk port skew at SS
     - 50.6 ps, 23 registers
     - 60.3 ps, 74 registers
     - 39.5 ps, none over
   * - clock slew at TT
     - 51.5 ps
     - 78.2 ps, 1 pin
     - 51.6 ps
   * - slew pins at SS
     - 3
     - 0
     - 0
   * - IR drop VDD, VSS
     - 2.10%, 1.71%
     - 2.10%, not read
     - 2.10%, 1.71%
   * - nets rerouted by the last round
     - 60,422
     - 13,623
     - 11,827

What stays open
---------------

- The first round of r13 is r12's database; under the present scripts, which no longer reroute
  for a threshold swap alone, a first round would give another database, and that has not run.
- The 1.06 GHz ECO has not been run on r13's base when this record was written.
