r17: the base ECO stage on r16's routed database
================================================

RTL and constraints at 71eafd9, as in r16. r17 is ``make finish`` after the flow gained the base
ECO stage (``flow/base_eco.tcl``, ``flow/flow.mk``): it kept r16's databases up to the second
round of repair after routing, whose result is now named ``5_2_post_route2.odb``, and ran the new
stage, fill and finish. The only other change to a stage's inputs, in ``flow/post_route.tcl``, is
in a comment (the name of the second round's result). That file's hash is among the inputs of the
repair after routing, so after ``make`` renewed the hash file, r16's databases of the two rounds
were marked newer than it by hand (``touch``), and the second round's ``5_2_route.odb`` was copied
to its new name: a new run of those rounds would run the same commands on the same inputs.

Why the stage
-------------

r16's sign-off failed on slack, clocks and electrical (``runs/r16_routed.rst``). Read on r16's
final database at the slow corner, at the flow's extraction and at sign-off's (the same figures:
-46.66 ps and -591.85 ps of TNS with either), the three misses have these causes:

- Setup: the worst path runs from ``u_lanes.u_transposer.read_active_q_reg`` through a buffer
  tree of fanout 58 (``wire20526``, 56.8 ps of wire delay and a slew of 172 ps at its far load),
  then through a chain of seven buffers that drive one select net across the lanes (``wire17822``
  to ``load_slew17815``, 44 ps each), to ``u_lanes.lookup_pixel_q[58]_reg``. The capture clock
  arrives 55 ps before the launch clock. Ten of the path's cells were of the R or L flavour.
- Port skew: the latest port registers are the output unit's, below its clock gate
  ``u_output.cell_3281`` (ICGx1, L), with ``clkbuf_0__64298_`` (BUFx12, L) below it and the
  tree's delay buffer ``delaybuf_3_clk`` (BUFx12, L) above it. The session that sped up branches
  ahead of the second round (``flow/clock_branches.tcl``) measured lateness against the mean of
  all 21,905 clk registers (518.0 ps), where sign-off takes the mean of the 1,519 port registers
  (524.5 ps by the flow's measure, 6.5 ps later). Against that mean the flow read the latest at
  +58.9 ps, sign-off 60.1 ps.
- Slew: the two pins are on one net of the ``scan_en`` tree, ``net30213``: a BUFx12f at (102, 16)
  um drives 13 loads up to (85, 118) um, 42.7 fF of wire. The far clock gates' test enables read
  0.305 ns against 0.25, at the extracted parasitics. ``repair_design`` in a trial judged the net
  from its placement estimate and inserted nothing.

The stage
---------

``flow/base_eco.tcl`` reads the second round's database at its own extraction and changes as few
wires as it can, since r16's second round repaired its changed nets to +17.1 ps from placement
estimates and their detailed route cost the lanes about 60 ps:

1. Port registers more than 40 ps after the port registers' mean get the drivers above them, from
   the leaf upwards, swapped to SL, as long as no register below a driver arrives more than 30 ps
   before that mean. A first form of the rule looked only at port registers below a driver; in a
   trial it swapped two buffers high in the tree too and took the earliest port register from
   -44.1 to -54.7 ps. The parasitics are then read again: a setup repair after swaps on the
   parasitics read before them stopped with EST-0104 in a trial.
2. Setup by threshold swaps alone (``repair_timing -sequence vt_swap``), to a margin of 10 ps. A
   swap keeps the cell's footprint and pins, so no wire changes and the extracted timing stays
   exact.
3. Each net with a pin over the slew limit gets a buffer (BUFx4f) that drives its loads over 80% of
   the limit, at the slow load nearest the driver. Only that net, the new one and the nets of the
   new cell's neighbours (a micron, four rows up and down) are routed again.

From ``build/flow/logs/base_eco.log``:

.. code-block:: text

   worst slack max -46.66                 (at the second round's extraction)
   worst slack min 5.60
   [INFO FLW-0990] clk: 1529 port registers, mean 524.5 ps, latest +58.9, earliest -44.1, 100 further than 40.0 ps
   [INFO FLW-0991] clk: 97 port registers more than 40.0 ps after the port registers' mean, 20 drivers above them, 4 swapped to SL: clkbuf_0__64298_ u_output.cell_3281 delaybuf_3_clk clkbuf_leaf_40_clk
   [INFO FLW-0990] clk: 1529 port registers, mean 522.8 ps, latest +42.3, earliest -43.0, 8 further than 40.0 ps
   [INFO RSZ-0051] Resized 10 instances: 0 up, 0 up match, 0 down, 10 VT
   worst slack max 16.10
   worst slack min 5.60
   [INFO FLW-0993] net30213: 5 loads over 200.0 ps behind slew_split_121441 (BUFx4f_ASAP7_75t_R)
   [INFO FLW-0975] base ECO: 1 instances added, 1 new, moved or resized, 2 nets to be routed again
   [INFO FLW-0982] 72 more nets of neighbours within a micron, four rows up and down, to be routed again

The detailed route of those 74 nets routed clean after six iterations (965, 86, 58, 3, 3, 0
violations); the stage took 1,845 s, fill 19 s and finish 450 s. Read at the final report's
extraction (slow corner, the flow's SDC), setup is +16.09 ps with no pin over the slew or
capacitance limit.

Sign-off
--------

``signoff/pending`` was emptied first, since a pending row under which nothing fails is itself a
failure: a first start of the run with r16's rows still listed failed electrical for that reason
and was stopped. ``signoff run signoff/bandolier_scc.toml -j 12 --record --out
build/signoff-full`` then gave SIGNOFF PASS with 28 checks passing (it renewed the base's rows of
``runs/signoff.csv``), and ``make own-checks`` on the final database passed all four (SLVT
11.17%, 12,465 of 111,569 cells):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 528 s
   PASS  electrical   13 of 13 items passed, 514 s
   PASS  clocks       16 of 16 items passed, 1793 s
   SIGNOFF PASS bandolier_scc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from ``build/signoff-full/report.json``:

- setup +16.1 ps at SS in func (``u_engine.play_valid_reg`` to the enable of clock gate
  ``u_writer.cell_2893``); hold +5.6 ps at FF (``u_output.out_data[111]_reg`` to the scan input
  of ``u_output.out_x[1]_reg``), +10.5 ps at SS; the shift mode, with ``scan_en`` free, +233.4 ps
  of setup at SS;
- clk port skew 43.6 ps at SS, 41.3 ps at TT and 42.4 ps at FF, against 49 (the latest still
  ``u_output.out_data[71]_reg``); reg_clk 18.9 ps; clock slew 59.6 ps at TT against 60, at
  ``u_builder.value_data[20]_reg/CLK``;
- worst slew 0.215 ns at SS (``u_lanes.cell_1472/A2``), worst load 14.7 fF at FF;
- static IR drop 2.33% on VDD and 1.71% on VSS; power 145.18 mW on the workload run;
- DRC, LVS, routing (0 violations, opens and shorts), equivalence and gate-level simulation (24
  of 24) pass.

The clock slew of 59.6 ps at TT is 0.4 ps inside its limit (r14: 56.3 ps). None of the stage's four
clock swaps drives that pin's net, and its other swaps and its buffer are on data and ``scan_en``
nets; r16's figure for that pin was not read before its report was replaced.
