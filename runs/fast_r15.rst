fast-r15: the 1.06 GHz ECO on r15's base
========================================

``make fast`` at 53c3fda on r15's final database (RTL ef96756), with the flow's default of two
rounds, in the same build folder that r15 was rebuilt in, then the whole sign-off run of
``signoff/bandolier_scc_fast.toml`` (``signoff run -j 12 --record``), ``make views`` for the fast
database and ``make own-checks`` on its final database, started by hand one after the other. The
ECO's scripts are those of fast-r14.

Rounds
------

Each round printed fast-r14's lines up to its detailed route: round 1 at -31.78 ps of setup
before the repair and +25.01 ps after, 104 new, moved or resized instances and 240 nets to
reroute; round 2 at +16.33 ps, 18 instances and 36 nets. The detailed routes did not repeat
fast-r14's, as r15's did not repeat r14's, and both ended clean without DRT-1231:

.. code-block:: text

   round 1: 15939 1262 708 83 18 17 17 0      (fast-r14: 13668 1178 671 83 18 17 17 0)
   round 2: 5807 497 308 60 13 13 0           (fast-r14: 5053 467 301 58 13 13 0)

Round 1 took 2,319 s and round 2 1,944 s with their extractions (112 and 122 s), and fill, final
report and GDS 466 s; each route peaked at 47.8 GB.

Change count and supply wiring, as in fast-r14:

.. code-block:: text

   eco_count: base 110384 instances, final 110467; added 83, removed 0, resized 38, threshold swapped 127, moved 0
   eco_count: 248 changed instances, 0.22% of the base's 110384 (limit 8%)
   PASS eco_count
   grid_frozen: VDD has 78132 shapes, 78132 in the base; 0 removed, 0 added
   grid_frozen: VSS has 78300 shapes, 78300 in the base; 0 removed, 0 added
   PASS grid_frozen

Sign-off
--------

Whole run of ``signoff/bandolier_scc_fast.toml`` on fast-r15's GDS:

.. code-block:: text

   SIGNOFF PASS bandolier_scc_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS: 0.006022 ns (at least 0), u_engine.play_valid_reg/QN to u_writer.cell_2871/ENA
   hold/func/FF: 0.009514 ns (at least 0), u_builder.u_palette.entry[23][19]_reg/QN to u_lanes.palette_q[709]_reg/D
   port_skew/func/SS/clk: 0.039523 ns (at most 0.04715), u_output.out_x[12]_reg/CLK at 0.525, mean 0.4855
   slew/func/TT: 54.503 ps (at most 60), u_builder.value_hits[58]_reg/CLK; 0 of 21997 pins over
   drop/VDD: 2.1613 % (at most 3), 15.1 mV;  drop/VSS: 1.761 % (at most 3), 12.3 mV

Every one of these lines is fast-r14's, and so are the 110,451 placed cells and the power (148.44
mW). ``--record`` left the fast bin's rows of ``runs/signoff.csv`` as they were. The own checks
passed on fast-r15's final database (SLVT 11.38%, 12,567 of 110,451 cells; floorplan, clock
report, scan shift through every chain, four-state run). ``make views`` built the fast hand-off
set, and its fitted timing models matched flat timing within 0.40 ps at SS and 0.26 ps at FF on
every compared port slack.

What stays open
---------------

- The detailed routes of the rounds do not repeat between runs; here the sign-off figures came out
  fast-r14's.
- Clock slew at TT stays at 54.5 ps against 60.
