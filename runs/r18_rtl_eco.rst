r18: the RTL ECO of the write-back check on r17's routed database
=================================================================

RTL at fe3cc70 (``eco/write_back_release.patch``); the flow at fe3cc70 and the RTL ECO stage as
at eecd6ae, the commit that lands this record. r18 is ``make finish`` after the flow gained the RTL
ECO: it kept r17's databases up to the base ECO stage and ran the new stage, fill and finish.

The fault
---------

The write-back unit checks a beat in the cycle after it was on ``wb_``, against the slot owners of
that cycle. A beat in the cycle of a release, or in the cycle in which the release's toggle first
shows, was sent before the core could see the toggle, but it was checked against the slot's new
owner. At the new CTU's position the beat was written into the new CTU's slot with no error: where
the CTU before stands at that position the beat is that CTU's, and where only the CTU two before
did, the beat is for a CTU without a slot and must be dropped and flagged. The new CTU's IBC reads
of that group then returned the old CTU's pixels.

The repair gives the write-back unit two flops a slot, ``released_1`` and ``released_2``, which
hold the slot's release for the two cycles after it, and a slot matches no beat while either is
set. ``test_write_back_at_position_release`` (``+test=writeback``) sweeps a second beat for the
group that the new CTU's IBC CU reads, from seven cycles before the release to the cycle in which
the toggle first shows, with the new CTU at the position of the CTU before and at that of the CTU
two before. On the RTL without the patch it failed with 8 bench failures: the new CTU's IBC groups
carried the second beat's pixels at both positions, and the two drops at the position of the CTU
two before were missing from DROP_COUNT and ERROR. With the patch it passes, and so do the twelve
bench runs, the engine unit bench and the four-state simulation.

How the layout takes it
-----------------------

A new layout from synthesis takes about five hours to the second round of repair after routing on
this machine (r16), so the repair is an RTL ECO on r17's routed database, as a stage of the flow:

- the base is laid out from the RTL without the patch. The flow copies the sources to
  ``build/flow/layout_rtl``, takes the patch back out, and hashes the copies under their names in
  ``rtl/`` (with the command lines of placement and the tree naming them there too), so the
  hashes of every stage up to the base ECO came out as r17's, byte for byte, and r17's databases
  stood. The base ECO stage's result was renamed to ``5_2_base_eco.odb``, its new name;
- ``make reference`` synthesizes the RTL as it stands (the variant ``rtl``): 95,616 cells, and
  22,003 registers, r17's 21,999 and the four new flops;
- ``flow/rtl_eco.tcl`` reads the base ECO's database at its own extraction, checks that the
  reference has exactly the database's registers and the four new ones, builds the patch's logic
  from the scoreboard's ``started`` and ``current_slot`` registers and the release request, puts
  the four flops (named as in the reference, SDFHx1 L) on the clock leaf and scan enable branch of
  ``u_scoreboard.slot_owned[0]_reg`` and splices them into the scan chain link between
  ``u_scoreboard.started_reg`` and ``u_scoreboard.left_in_window_reg`` on that leaf, and moves the
  four pins of the position match that read ``slot_owned`` to the new gates' outputs. Only the new
  cells move in legalization, and only the nets whose pins changed and their neighbours' are
  routed again.

First try, stopped
------------------

The first try took the release request for the new gates from its net itself, 38 um from its
driver. It routed clean (714, 23, 9, 0 violations) in 1,475 s, and its sign-off run failed slack:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 667 s
         fail setup/func/SS: -0.008584 ns (at least 0), u_dispatch.seq_valid_reg/QN to u_scoreboard.written[2023]_reg/D; 11 of 46093 endpoints miss, by 0.05477 ns in all

The release request's driver (``u_engine.cell_12740``, AND3x2) then drove 8.2 fF with a 73 ps
slew, 71.8 ps of delay on the path that clears the scoreboard's written flags. The stage's own
timing had not shown it, since it estimates the changed nets from placement. The run was stopped
before its clocks check, and the stage now takes the request through a BUFx2 of its own beside
the driver.

Second try
----------

From ``build/flow/logs/rtl_eco.log``:

.. code-block:: text

   [INFO FLW-1003] reference netlist: 22003 registers, the database's 21999 and the ECO's 4
   [INFO FLW-1012] slot_owned[0]: u_writer reads it at u_writer.cell_2470/A u_writer.cell_2449/A
   [INFO FLW-1012] slot_owned[1]: u_writer reads it at u_writer.cell_2475/A u_writer.cell_2431/A
   worst slack max 16.09                  (at the base ECO's extraction)
   worst slack min 5.60
   [INFO FLW-1014] scan chain: the ECO's flops go in between u_scoreboard.started_reg and u_scoreboard.left_in_window_reg on clknet_leaf_882_clk_regs
   worst slack max 16.09                  (the changed nets estimated from placement)
   worst slack min 5.60
   [INFO FLW-0975] RTL ECO: 13 instances added, 13 new, moved or resized, 20 nets to be routed again
   [INFO FLW-0982] 446 more nets of neighbours within a micron, four rows up and down, to be routed again

The new paths at those parasitics: the position match behind ``slot_open`` +152.7 ps (slot 0) and
+58.4 ps (slot 1) of setup, the flops' D inputs about +460 ps, and hold from ``released_1`` to
``released_2`` +24.4 ps at FF. The detailed route routed clean after four iterations (865, 25,
23, 0 violations, with about 45 GB in use and 8 GB of swap); the stage took 83 s of extraction
and 1,413 s, fill 18 s and finish 373 s. Chain 6 now holds 1,464 flops.

Sign-off
--------

``signoff run signoff/bandolier_scc.toml -j 12 --record --out build/signoff-full`` gave SIGNOFF
PASS with 28 checks passing (it renewed the base's rows of ``runs/signoff.csv``), and ``make
own-checks`` on the final database passed all four (SLVT 11.17%, 12,465 of 111,582 cells; the
shift simulation through all 16 chains):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 134 s
   PASS  slack        42 of 42 items passed, 464 s
   PASS  rtl          7 of 7 items passed, 1126 s
   PASS  clocks       16 of 16 items passed, 1551 s
   SIGNOFF PASS bandolier_scc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from ``build/signoff-full/report.json``:

- setup +16.3 ps at SS in func (``u_engine.play_valid_reg`` to the enable of clock gate
  ``u_writer.cell_2893``, as in r17); hold +5.6 ps at FF, +10.4 ps at SS; the shift mode +233.4
  ps of setup at SS;
- clk port skew 43.6 ps at SS, 41.3 ps at TT and 42.4 ps at FF, against 49; reg_clk 18.9 ps;
  clock slew 59.6 ps at TT against 60, at ``u_builder.value_data[20]_reg/CLK``, all as in r17;
- worst slew 0.227 ns at SS, now at ``u_writer.cell_2902/SE``, a clock gate's test enable on the
  ``scan_en`` branch that the new flops joined (r17: 0.215 ns at ``u_lanes.cell_1472/A2``); worst
  load 14.7 fF at FF;
- static IR drop 2.33% on VDD and 1.71% on VSS; power 145.18 mW on the workload run;
- the final netlist is proved equal to the reference netlist (equiv) and matches the RTL (rtl);
  DRC, LVS, routing and gate-level simulation (24 of 24) pass; 95,616 cells at synthesis (the
  reference), 111,582 in the final database.

``make views`` wrote r18's views; every Liberty pair is within 0.38 ps of flat timing at SS and
0.24 ps at FF. The layout picture of the final DEF is ``runs/layout_r18.png``
(``scripts/layout_image.py``); it looks as r16's and r17's, with the new cells too small to show.
