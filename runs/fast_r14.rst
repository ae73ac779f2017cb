fast-r14: the 1.06 GHz ECO, two rounds on r14's base
====================================================

``make fast`` at ff16156 on r14's final database (RTL ef96756), with the flow's default of two
rounds, then the whole sign-off run of ``signoff/bandolier_scc_fast.toml`` from ``make signoff``.
Figures come from ``build/flow/logs/fast_round1.log``, ``fast_round2.log`` and the later logs
named in each section. The record is written while the run goes on; each section names what had
been read when it was written.

Changes since fast-r13
----------------------

- The base is r14's (SIGNOFF PASS at 0.980 ns), both of whose rounds of repair after routing ran
  under the present scripts.
- The round's route and its retry are the scripts that the base's repair after routing shares
  (``flow/patch_route.tcl``, ``flow/route_retry.tcl``; fast-r13 ran them as the fast round's own
  ``fast_route.tcl`` and ``fast_retry.tcl``).
- ``flow/access_pins.txt`` names fast-r13's two scan-enable pins, so each round reroutes their
  neighbourhoods from the start.
- Two rounds, where fast-r13 ran one.

Round 1
-------

Extraction of the base: 96 s. The round at 0.943 ns, with the base's extracted parasitics for
unchanged nets:

.. code-block:: text

   worst slack max -31.78
   worst slack min 7.95
   tns max -1406.18
   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0038] Inserted 19 buffers in 17 nets.
   [INFO FLW-0980] fast round 1, slew: 20 changed instances against the base, 0.02% of 110384 (limit 8%)
   [INFO RSZ-0094] Found 703 endpoints with setup violations.
   [INFO RSZ-0051] Resized 164 instances: 28 up, 0 up match, 0 down, 136 VT
   worst slack max 20.84
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   worst slack max 25.01
   [INFO RSZ-0046] Found 62 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 46 hold buffers.
   [INFO FLW-0980] fast round 1, hold: 223 changed instances against the base, 0.20% of 110384 (limit 8%)
   [INFO FLW-0964] clk: 62 port registers more than 38.0 ps after the mean of 516.5 ps, 11 drivers above them, 0 swapped to SL, 11 SL already
   [INFO FLW-0980] hold leftovers, pass 1: 0 endpoints under 3.0 ps buffered
   worst slack max 25.01
   worst slack min 10.02
   [INFO FLW-0985] fast round 1: 104 new, moved or resized instances, 240 nets to be routed again
   [INFO FLW-0984] fast round 1: 5022 more nets of neighbours within a micron, four rows up and down, to be routed again
   [INFO FLW-0987] 318 more nets around 4 pins found without access point before

The detailed route met no pin without access point and ended with ``0 routing violations left``
after eight iterations (13,668, 1,178, 671, 83, 18, 17, 17, 0) in 30 min 39 s, peak 47.7 GB; the
round took 2,215 s.

Round 2
-------

Extraction of round 1's result: 91 s. At that extraction round 1 read setup -8.74 ps and hold
+1.43 ps: its route cost 33.8 ps of setup on the worst path (+25.01 ps before it).

.. code-block:: text

   worst slack max -8.74
   worst slack min 1.43
   tns max -9.82
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 6 nets.
   [INFO FLW-0980] fast round 2, slew: 228 changed instances against the base, 0.21% of 110384 (limit 8%)
   [INFO RSZ-0094] Found 31 endpoints with setup violations.
   [INFO RSZ-0051] Resized 9 instances: 1 up, 0 up match, 0 down, 8 VT
   worst slack max 13.16
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   worst slack max 16.33
   [INFO RSZ-0046] Found 12 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   [INFO FLW-0980] fast round 2, hold: 248 changed instances against the base, 0.22% of 110384 (limit 8%)
   [INFO FLW-0964] clk: 59 port registers more than 38.0 ps after the mean of 517.0 ps, 11 drivers above them, 0 swapped to SL, 11 SL already
   worst slack max 16.33
   worst slack min 10.05
   [INFO FLW-0985] fast round 2: 18 new, moved or resized instances, 36 nets to be routed again
   [INFO FLW-0984] fast round 2: 1148 more nets of neighbours within a micron, four rows up and down, to be routed again
   [INFO FLW-0987] 302 more nets around 4 pins found without access point before

The detailed route ended with ``0 routing violations left`` after seven iterations (5,053, 467,
301, 58, 13, 13, 0) in 28 min 55 s, peak 47.8 GB: with 1,486 nets rerouted, the router's passes
over the whole block still take most of the time. The round took 2,116 s; fill, final report and
GDS took 515 s.

Change count and supply wiring (``make fast``):

.. code-block:: text

   eco_count: base 110384 instances, final 110467; added 83, removed 0, resized 38, threshold swapped 127, moved 0
   eco_count: 248 changed instances, 0.22% of the base's 110384 (limit 8%)
   PASS eco_count
   grid_frozen: VDD has 78132 shapes, 78132 in the base; 0 removed, 0 added
   grid_frozen: VSS has 78300 shapes, 78300 in the base; 0 removed, 0 added
   PASS grid_frozen

Timing in the flow's own session
--------------------------------

An OpenROAD session on the final database with its flat SDC at 0.943 ns, both corners and the
final SPEF (a script run by hand), before sign-off: setup +6.02 ps at the enable of
``u_writer.cell_2871``, then +13.48 ps at ``u_builder.u_palette.entry[43][10]_reg/D``, hold +9.51
ps at ``u_lanes.palette_q[709]_reg/D``, no pin over slew or capacitance, the latest port register
``u_output.out_x[12]`` at +43.3 ps (late arrival at SS over the mean; the limit is 47.15 ps). The
second round's route cost 10.3 ps on the worst path (+16.33 ps before it). From this session the
fast bin's pending row (slack) was taken out before sign-off, and ``signoff/pending`` is empty.

Sign-off
--------

``make signoff RECORD=--record SIGNOFF_CORES=12`` at 164a5f1 (every stage of both databases up to
date), whose second whole run is ``signoff/bandolier_scc_fast.toml`` on fast-r14's GDS; the first,
on r14's, gave SIGNOFF PASS with the figures of ``runs/r14_routed.rst`` again:

.. code-block:: text

   SIGNOFF PASS bandolier_scc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bandolier_scc_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS: 0.006022 ns, u_engine.play_valid_reg/QN to u_writer.cell_2871/ENA
   hold/func/FF: 0.009514 ns, u_builder.u_palette.entry[23][19]_reg/QN to u_lanes.palette_q[709]_reg/D
   port_skew/func/SS/clk: 0.039523 ns (at most 0.04715), u_output.out_x[12]_reg/CLK at 0.525,
        mean 0.4855; 0 of 1514 port registers over
   port_skew/func/TT/clk: 0.032233 ns;  port_skew/func/FF/clk: 0.030604 ns
   slew/func/TT: 54.503 ps (at most 60), u_builder.value_hits[58]_reg/CLK; 0 of 21997 pins over
   slew/func/SS: 0 pins over; worst fanout_21_0_buffer_3/A 0.1776 ns (at most 0.25)
   capacitance/func/SS: 0 pins over; worst u_residual_input.cell_393/Y 13.93 fF (at most 23.04)
   ir drop/VDD: 2.1613 %, 15.1 mV;  ir drop/VSS: 1.761 %, 12.3 mV;  power 148.44 mW
   frozen: logic, ports, pins, pin_order, outline, V7, M8, V8, M9: 0 changes
   equiv, rtl, drc, lvs, routing, gatesim (24 of 24), mutants pass

``record`` wrote both runs' figures to ``runs/signoff.csv``. Own checks on the same database, run
by the same target: SLVT 11.38% (12,567 of 110,451 cells), utilization 60.41%; the
floorplan check, the clock report, the scan shift simulation through every chain and the
four-state run pass. ``make views`` built both hand-off sets from r14 and fast-r14.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off, 0.943 ns)
     - fast-r13 on r13's base, one round
     - fast-r14 on r14's base, two rounds
   * - verdict
     - OPEN, 28 pass (slack)
     - PASS, 29 pass
   * - setup at SS
     - -2.6 ps, 2 endpoints
     - +6.0 ps
   * - hold at FF
     - +6.2 ps
     - +9.5 ps
   * - clk port skew at SS
     - 37.9 ps
     - 39.5 ps
   * - clock slew at TT
     - 51.3 ps
     - 54.5 ps
   * - changed instances
     - 219 (0.20%)
     - 248 (0.22%)
   * - nets rerouted
     - 5,397, and the retries' neighbourhoods
     - 5,580 in round 1, 1,486 in round 2
   * - DRT-1231 stops
     - 2
     - none

What stays open
---------------

- Nothing of the sign-off. The clock slew at TT (54.5 ps against 60) is thinner than fast-r13's,
  as in the base (``runs/r14_routed.rst``).
- Each round's detailed route takes about 30 minutes, however few nets it reroutes.
