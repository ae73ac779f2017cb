fast-r18: the 1.06 GHz ECO, two rounds on r18's base
====================================================

``make fast`` at eecd6ae on r18's final database (RTL fe3cc70, r17's layout with the RTL ECO),
with the flow's default of two rounds; the fast scripts are those of fast-r17. It ran alone on the
machine. Figures come from ``build/flow/logs/fast_round1.log``, ``fast_round1_retry1.log``,
``fast_round2.log`` and the later logs named in each section.

Round 1
-------

Extraction of the base: 108 s. The round at 0.943 ns, with the base's extracted parasitics for
unchanged nets:

.. code-block:: text

   worst slack max -20.73
   worst slack min -3.79
   tns max -861.25
   [INFO RSZ-0034] Found 40 slew violations.
   [INFO RSZ-0038] Inserted 48 buffers in 37 nets.
   [INFO RSZ-0094] Found 674 endpoints with setup violations.
   [INFO RSZ-0051] Resized 214 instances: 42 up, 0 up match, 0 down, 172 VT
   worst slack max -4.75
   worst slack max 25.31                  (after buffering)
   [INFO RSZ-0046] Found 196 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 35 hold buffers.
   [INFO FLW-0964] clk: 92 port registers more than 38.0 ps after the mean of 517.8 ps, 16 drivers above them, 0 swapped to SL, 16 SL already
   [INFO FLW-0980] hold leftovers, pass 1: 6 endpoints under 3.0 ps buffered
   [INFO FLW-0980] hold leftovers, pass 2: 3 endpoints under 3.0 ps buffered
   [INFO FLW-0980] hold leftovers, pass 3: 3 endpoints under 3.0 ps buffered
   [INFO FLW-0980] hold leftovers, pass 4: 0 endpoints under 3.0 ps buffered
   worst slack max 25.31
   [INFO FLW-0980] fast round 1, hold_leftovers: 388 changed instances against the base, 0.35% of 111598 (limit 8%)
   [INFO FLW-0985] fast round 1: 227 new, moved or resized instances, 474 nets to be routed again
   [INFO FLW-0984] fast round 1: 7564 more nets of neighbours within a micron, four rows up and down, to be routed again
   [INFO FLW-0987] 340 more nets around 5 pins found without access point before

The detailed route stopped in its third iteration (20,522, then 2,140 violations) with DRT-1231 on
``u_scoreboard.slot_ctu_x[13]_reg/SI``, a register beside the RTL ECO's cells, which fast-r17's
round 1 had routed. The retry (``flow/route_retry.tcl``) rerouted that pin's neighbourhood as well
(54 more nets) and ended with ``0 routing violations left`` after eight iterations (20,546, 2,127,
1,233, 137, 7, 2, 2, 0); the round took 3,441 s with the retry. The pin is not yet in
``flow/access_pins.txt``: that file is among the inputs of the repair after routing, and adding
it would lay the base out again.

Round 2
-------

Extraction of round 1's result: 87 s. At that extraction round 1 read setup -28.24 ps and hold
+3.72 ps: its route cost 53.6 ps of setup on the worst path (fast-r17's round 1: 54.3 ps).

.. code-block:: text

   worst slack max -28.24
   worst slack min 3.72
   tns max -183.31
   [INFO FLW-0980] fast round 2, slew: 408 changed instances against the base, 0.37% of 111598 (limit 8%)
   worst slack max 15.29                  (after sizing and threshold swaps)
   [INFO FLW-0980] fast round 2, hold: 434 changed instances against the base, 0.39% of 111598 (limit 8%)
   [INFO FLW-0964] clk: 88 port registers more than 38.0 ps after the mean of 519.5 ps, 16 drivers above them, 0 swapped to SL, 16 SL already
   [INFO FLW-0980] hold leftovers, pass 1: 0 endpoints under 3.0 ps buffered
   worst slack max 15.29
   worst slack min 3.72
   [INFO FLW-0985] fast round 2: 34 new, moved or resized instances, 64 nets to be routed again
   [INFO FLW-0984] fast round 2: 1830 more nets of neighbours within a micron, four rows up and down, to be routed again
   [INFO FLW-0987] 363 more nets around 5 pins found without access point before

The detailed route met no pin without access point and ended with ``0 routing violations left``
after eight iterations (6,415, 431, 239, 11, 5, 1, 1, 0); the round took 1,788 s, and fill and
finish 460 s.

``make fast-count`` (``build/flow/fast/eco_count.txt``):

.. code-block:: text

   eco_count: base 111598 instances, final 111809; added 211, removed 0, resized 50, threshold swapped 173, moved 0
   eco_count: 434 changed instances, 0.39% of the base's 111598 (limit 8%)
   PASS eco_count
   grid_frozen: VDD has 78132 shapes, 78132 in the base; 0 removed, 0 added
   grid_frozen: VSS has 78300 shapes, 78300 in the base; 0 removed, 0 added
   PASS grid_frozen

Sign-off
--------

``signoff run signoff/bandolier_scc_fast.toml -j 12 --record --out build/signoff-fast`` gave
SIGNOFF PASS with 29 checks passing (it renewed the fast rows of ``runs/signoff.csv``), and ``make
own-checks`` on the final database passed all four (SLVT 11.30%, 12,636 of 111,793 cells; the
shift simulation passed through all 16 chains). ``make views`` then wrote fast-r18's views; every
Liberty pair is within 0.38 ps of flat timing at SS and 0.24 ps at FF. A clean clone's CI run
(``.ci/run``, of eecd6ae) ran beside this sign-off run and ``make views``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 320 s
   PASS  frozen       9 of 9 items passed, 567 s
   PASS  slack        42 of 42 items passed, 706 s
   PASS  clocks       16 of 16 items passed, 2150 s
   SIGNOFF PASS bandolier_scc_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures from ``build/signoff-fast/report.json``:

- setup +1.2 ps at SS at 0.943 ns, from ``u_writer.own_late_select_reg`` to the write data of the
  window macro ``u_window.g_bank[3].u_sram.u_macro/wd_in[18]``, a path whose macro end is an
  estimate (the macros' timing views are typical only); hold +6.0 ps at FF, +11.0 ps at SS; the
  shift mode +232.3 ps of setup at SS;
- clk port skew 43.4 ps at SS, 41.1 ps at TT and 42.1 ps at FF, against 47.15; clock slew 57.9 ps
  at TT against 60, at ``u_builder.value_data[20]_reg/CLK``;
- worst slew 0.216 ns at SS (``u_lanes.cell_1472/A2``), worst load 14.6 fF at FF;
- static IR drop 2.40% on VDD and 1.76% on VSS; power 148.55 mW on the workload run;
- ``frozen`` (logic, ports, pins, outline, upper layers), equivalence with the reference netlist,
  RTL comparison with fe3cc70, DRC, LVS, routing and gate-level simulation (24 of 24) pass.

Round 2 read +15.29 ps before its route, so its route cost the worst path 14.1 ps (fast-r17: 11.6
ps). The +1.2 ps at sign-off is thinner than fast-r17's +3.9 ps, and the worst path moved from the
lanes' lookup pixels to the write-back unit's late-data select into the window macros.
