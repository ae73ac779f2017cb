fast-r17: the 1.06 GHz ECO, two rounds on r17's base
====================================================

``make fast`` at c3f9697 on r17's final database (RTL 71eafd9), with the flow's default of two
rounds; the fast scripts are those of fast-r14. Figures come from
``build/flow/logs/fast_round1.log``, ``fast_round2.log`` and the later logs named in each
section.

A first start of round 1 ran beside r17's sign-off run, and its detailed route was killed by the
kernel for want of memory (exit 137; its last report read 30.7 GB after 2 min 26 s of routing,
and 14 GB of swap were in use after the kill, with the sign-off run's jobs beside it). The round was started again alone; the figures below
are from that second start.

Round 1
-------

Extraction of the base: 104 s. The round at 0.943 ns, with the base's extracted parasitics for
unchanged nets:

.. code-block:: text

   worst slack max -20.91
   worst slack min -4.85
   tns max -762.41
   [INFO RSZ-0034] Found 38 slew violations.
   [INFO RSZ-0038] Inserted 44 buffers in 35 nets.
   [INFO RSZ-0094] Found 616 endpoints with setup violations.
   [INFO RSZ-0051] Resized 212 instances: 41 up, 0 up match, 0 down, 171 VT
   worst slack max -4.77
   worst slack max 25.30                  (after buffering)
   [INFO RSZ-0046] Found 196 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 34 hold buffers.
   [INFO FLW-0964] clk: 91 port registers more than 38.0 ps after the mean of 517.8 ps, 16 drivers above them, 0 swapped to SL, 16 SL already
   [INFO FLW-0980] hold leftovers, pass 1: 6 endpoints under 3.0 ps buffered
   [INFO FLW-0980] hold leftovers, pass 2: 3 endpoints under 3.0 ps buffered
   [INFO FLW-0980] hold leftovers, pass 3: 3 endpoints under 3.0 ps buffered
   worst slack max 25.30
   worst slack min 3.94
   [INFO FLW-0980] fast round 1, hold_leftovers: 382 changed instances against the base, 0.34% of 111585 (limit 8%)
   [INFO FLW-0985] fast round 1: 222 new, moved or resized instances, 464 nets to be routed again
   [INFO FLW-0984] fast round 1: 7369 more nets of neighbours within a micron, four rows up and down, to be routed again
   [INFO FLW-0987] 340 more nets around 5 pins found without access point before

The detailed route met no pin without access point and ended with ``0 routing violations left``
after eight iterations (22,906, 2,222, 1,264, 182, 9, 4, 4, 0); the round took 2,759 s.

Round 2
-------

Extraction of round 1's result: 121 s. At that extraction round 1 read setup -28.96 ps and hold
+3.82 ps: its route cost 54.3 ps of setup on the worst path (+25.30 ps before it; fast-r14's
round 1 lost 33.8 ps).

.. code-block:: text

   worst slack max -28.96
   worst slack min 3.82
   tns max -202.29
   [INFO FLW-0980] fast round 2, slew: 403 changed instances against the base, 0.36% of 111585 (limit 8%)
   worst slack max 15.04                  (after sizing and threshold swaps)
   worst slack max 15.46                  (after buffering)
   [INFO FLW-0980] fast round 2, hold: 430 changed instances against the base, 0.39% of 111585 (limit 8%)
   [INFO FLW-0964] clk: 73 port registers more than 38.0 ps after the mean of 519.2 ps, 15 drivers above them, 0 swapped to SL, 15 SL already
   [INFO FLW-0980] hold leftovers, pass 1: 0 endpoints under 3.0 ps buffered
   worst slack max 15.46
   worst slack min 3.82
   [INFO FLW-0985] fast round 2: 37 new, moved or resized instances, 69 nets to be routed again
   [INFO FLW-0984] fast round 2: 2197 more nets of neighbours within a micron, four rows up and down, to be routed again
   [INFO FLW-0987] 378 more nets around 5 pins found without access point before

The detailed route met no pin without access point and ended with ``0 routing violations left``
after eight iterations (10,247, 839, 521, 85, 8, 2, 2, 0); the round took 2,381 s, and fill and
finish 497 s.

``make fast-count`` (``build/flow/fast/eco_count.txt``):

.. code-block:: text

   eco_count: base 111585 instances, final 111795; added 210, removed 0, resized 49, threshold swapped 171, moved 0
   eco_count: 430 changed instances, 0.39% of the base's 111585 (limit 8%)
   PASS eco_count
   grid_frozen: VDD has 78132 shapes, 78132 in the base; 0 removed, 0 added
   grid_frozen: VSS has 78300 shapes, 78300 in the base; 0 removed, 0 added
   PASS grid_frozen

Sign-off
--------

``signoff run signoff/bandolier_scc_fast.toml -j 12 --record --out build/signoff-fast`` gave
SIGNOFF PASS with 29 checks passing (it renewed the fast rows of ``runs/signoff.csv``), and
``make own-checks`` on the final database passed all four (SLVT 11.30%, 12,635 of 111,779 cells;
the shift simulation passed through all 16 chains). ``make views`` then wrote both databases'
views, and every port slack of each Liberty view came within 2 ps of flat timing.

Figures from ``build/signoff-fast/report.json``:

- setup +3.9 ps at SS at 0.943 ns (``u_lanes.u_transposer.read_active_q_reg`` to
  ``u_lanes.lookup_pixel_q[14]_reg``, the lanes' path that the base ECO stage mended at 0.980 ns);
  hold +5.7 ps at FF; the shift mode +232.2 ps of setup at SS;
- clk port skew 42.9 ps at SS, 40.8 ps at TT and 41.9 ps at FF, against 47.15; clock slew 58.5 ps
  at TT against 60, at ``u_builder.value_data[20]_reg/CLK``;
- worst slew 0.214 ns at SS, worst load 15.0 fF at FF;
- static IR drop 2.40% on VDD and 1.76% on VSS; power 148.54 mW on the workload run;
- ``frozen`` (logic, ports, pins, outline, upper layers), equivalence, RTL comparison, DRC, LVS,
  routing and gate-level simulation (24 of 24) pass.

Round 2 read +15.46 ps before its route, so its route cost the worst path 11.6 ps, against 54.3 ps
in round 1. The +3.9 ps at sign-off is the thinnest setup margin of the recorded releases
(fast-r14: +6.0 ps).
