r16: the base with the repairs at the ports
===========================================

RTL and constraints at 71eafd9 (the repairs of 091b7a0 and 71eafd9, ``runs/rtl_freeze.rst``),
flow as at ff16156 but for ``flow/access_pins.txt``, which gained r14's DRT-1231 pin
(``u_engine.r3_data[109]_reg/SI``) at c2df26a. r16 is ``make finish`` from synthesis, on the
same machine kind as r15.

First try (091b7a0), stopped
----------------------------

At global route the first try read -31.3 ps of setup after repair (r11: +3.5 ps) with 92 overflow.
The paths at placement parasitics named the new logic:

.. code-block:: text

   worst slack max -57.49
   PATH   -57.49 wb_valid -> u_scoreboard.release_ready_reg/D
   PATH   -12.84 u_engine.u_walker.block_held[2]_reg/QN -> u_engine.cand_row_select_held[37]_reg/D

Synthesis had put the ``wb_valid`` port, which 091b7a0 ORed into the writer's pending flags, at a
leaf of the slot completion trees (an OR5, then seven gates of the tree to the flop), behind the
port's 45% input budget. The run was stopped at the start of its detailed route. 71eafd9
registers the beat in the scoreboard and gates the registered release flag with it, so the port
reaches one flop, and the flag is the same in every cycle.

Synthesis to global route (71eafd9)
-----------------------------------

95,835 cells at synthesis (r08: 95,396). From ``build/flow/logs``:

.. code-block:: text

   [INFO FLW-0972] reg_clk root delayed by 291.0 ps, mean arrivals clk 468.7, reg_clk 475.3 ps
   [INFO FLW-0973] port registers: 1507, mean clock arrival 503.8 ps, 48 early groups buffered
   worst slack min -29.05                 (after the tree; r11: -2.53)
   Total overflow 39                      (M4 10, M5 10, M6 10, M7 9; r11: 95)
   worst slack max 4.62                   (global route, after repair; r11: +3.5)
   worst slack min -31.42                 (r11: -8.4)

The tree's hold repair inserted 2 buffers and stopped with RSZ-0064. The hold misses at global
route (332 endpoints at placement parasitics, FF) lie at the window macros' write data behind
``u_writer.own_write_enable`` (down to -36.9 ps) and at the pass-through's first stage behind
``ref_in`` (down to -33.6 ps), where setup leaves little room. The detailed route ended with 0
violations after nine iterations (41,414, 9,768, 8,366, 427, 31, 18, 12, 12, 0) in 3,278 s.

First round of repair after routing
-----------------------------------

.. code-block:: text

   worst slack max -84.48                 (at 5_2_drt's extraction; r14: -54.36)
   worst slack min -23.91                 (r14: -11.82)
   [INFO RSZ-0038] Inserted 2019 buffers in 1163 nets.
   [INFO RSZ-0032] Inserted 556 hold buffers.
   [INFO FLW-0967] clk: mean register clock arrival 523.8 ps, 1529 port registers, 415 late, 116 moved
   [INFO FLW-0980] hold left by the repair: 172 buffers ahead of endpoints
   [WARNING FLW-0979] hold at u_window.g_bank[3].u_sram.u_macro/wd_in[35] left: setup there has 38.637539 ps
   worst slack max 19.41
   worst slack min -6.83
   [INFO FLW-0975] repair after routing: 3138 instances added, 4035 new, moved or resized, 7341 nets to be routed again

Its detailed route stopped in the third iteration (60,446, then 6,757 violations) with DRT-1231
on ``u_scoreboard.written[1875]_reg/D``, and the retry routed again with that pin's neighbourhood
rerouted.
The retry routed clean after nine iterations (60,433, 6,774, 4,572, 497, 73, 17, 13, 13, 0); the
round took 6,923 s with the retry.

Clock branches
--------------

``build/flow/logs/clock_branches.log`` (at the first round's extraction):

.. code-block:: text

   worst slack max -41.47                 (r14: -7.37)
   worst slack min -1.53
   [INFO FLW-0964] clk: 511 port registers more than 38.0 ps after the mean of 520.9 ps, 87 drivers above them, 75 swapped to SL, 12 SL already
   worst slack max -30.97
   worst slack min 3.58

The first round's route cost 60.9 ps of setup (+19.41 ps before it, -41.47 after), where r14's
cost 31.6 ps. After the swaps 16 endpoints miss setup at the clock branches' extraction (read by
hand, SS): the worst are two palette list writes in the builder, whose path picked up two BUFx2
wire repeaters, then the lanes' lookup pixels behind the transposer's read flag, a builder clock
gate's enable and three window write data pins behind ``u_writer.own_late_select``:

.. code-block:: text

   PATH   -30.97 u_builder.palette_length[3]_reg/QN -> u_builder.list_write_data[56]_reg/D
   PATH   -22.34 u_builder.palette_length[3]_reg/QN -> u_builder.list_write_data[55]_reg/D
   PATH   -12.99 u_lanes.u_transposer.read_active_q_reg/QN -> u_lanes.lookup_pixel_q[85]_reg/D
   PATH   -10.33 u_builder.state[3]_reg/QN -> u_builder.cell_11471/ENA
   PATH    -3.48 u_writer.own_late_select_reg/QN -> u_window.g_bank[3].u_sram.u_macro/wd_in[19]

None of them runs through the repaired logic. The second round repairs them at this extraction.

Second round
------------

The first try of the second round stopped in its setup repair, in the incremental global route
after an iteration that had removed one buffer:

.. code-block:: text

   repair_timing -setup_margin 15 -hold_margin 10 -repair_tns 100 -setup -verbose
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -12.993 |   -41389.8 |      -75.3 |     32 | u_lanes.lookup_pixel_q\[85\]_reg/D
      19* |       1 |       7 |        1 |      0 |     3 |    +0.0% |   -3.001 |   -41339.9 |       -6.0 |     32 | u_builder.cell_11383/ENA
      22* |       1 |       8 |        1 |      0 |     3 |    +0.0% |   -2.103 |   -41336.4 |       -3.0 |     32 | u_window.g_bank\[3\].u_sram.u_macro/wd_in[28]
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The log does not name the net. Of the repair's moves, only the buffer removal joins two nets and
so changes a routed net's pins, and it was the one move of that kind in the round, so it is taken
as the cause; that was not confirmed on the net. The second round now runs its setup repair with
``SKIP_BUFFER_REMOVAL = 1`` (``flow/flow.mk``); the first round, which is not rerun, is unchanged.

In the second try the threshold swaps gave the same figures, and the round's repairs ran with
``-skip_buffer_removal``:

.. code-block:: text

   worst slack max -30.97                 (at the clock branches' extraction)
   worst slack min 3.58
   worst slack max 17.12                  (r14: 15.01)
   worst slack min 10.01                  (r14: 10.01)
   [INFO FLW-0975] repair after routing: 321 instances added, 366 new, moved or resized, 728 nets to be routed again

Its detailed route stopped in the third iteration (42,306, then 5,072 violations) with DRT-1231
on ``u_output.palette_data[92]_reg/SE``, and the retry routes again with that pin's
neighbourhood rerouted.

The retry routed clean after eight iterations (42,332, 5,110, 3,252, 412, 49, 6, 6, 0); the round
took 5,333 s with the retry, and fill and finish 539 s. The layout picture of the final DEF is
``runs/layout_r16.png`` (``scripts/layout_image.py``).

Sign-off
--------

``signoff run signoff/bandolier_scc.toml -j 12 --record`` on the final database (it renewed the
base's rows of ``runs/signoff.csv``: 115,447 timed endpoints against r14's 93,148, now that the
shift mode times ``scan_en``), and ``make
own-checks`` beside it (all four pass):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 770 s
           fail slew/func/SS: 2 pins over; worst u_builder.cell_11422/SE 0.3049 ns (at most 0.25), u_builder.cell_11393/SE 0.3044 ns (at most 0.25)
   FAIL  slack        41 of 42 items passed, 781 s
           fail setup/func/SS: -0.046662 ns (at least 0), u_lanes.u_transposer.read_active_q_reg/QN to u_lanes.lookup_pixel_q[58]_reg/D; 24 of 46085 endpoints miss, by 0.5919 ns in all

   FAIL  clocks       14 of 16 items passed, 2016 s
           fail port_skew/func/SS/clk: 0.06009 ns (at most 0.049), u_output.out_data[71]_reg/CLK at 0.5464, mean 0.4863; 31 of 1519 port registers over
           fail port_skew/func/TT/clk: 0.050506 ns (at most 0.049), u_output.out_data[71]_reg/CLK at 0.4092, mean 0.3587; 2 of 1519 port registers over
   SIGNOFF FAIL bandolier_scc (not signed off): 25 passed; failed: slack, clocks, electrical

Every other check passed, the shift mode's setup and hold
with ``scan_en`` free among them, and equivalence, gate-level simulation (24 of 24), LVS, DRC,
routing and IR drop. The worst endpoints are the lanes' lookup pixels behind the transposer's read
flag (-46.7 to -39.4 ps), which read -13.0 ps at the first round's extraction and were repaired
before the second round's route; the two slew pins are the test enables of two builder clock
gates on the ``scan_en`` tree. The late port registers are the output unit's, as in r14, where
they stood 40.0 ps after the mean. All three are listed in ``signoff/pending``. The last misses were
repaired by the base ECO stage on this run's routed database in r17 (``runs/r17_base_eco.rst``),
and the 1.06 GHz ECO ran on r17 (``runs/fast_r17.rst``).
