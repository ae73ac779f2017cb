fast-r13: the 1.06 GHz ECO, round 1 on r13's base
=================================================

``make fast FAST_ROUNDS=1`` at 41426f9 on r13's final database (RTL ef96756), then ``make
signoff-fast``. The flow's default is two rounds; one was run here for want of time, and a second
round has not run on this base. The record is written while the run goes on; each section names
what had been read when it was written. Figures come from ``build/flow/logs/fast_round1*.log``
and the later logs named in each section.

Changes since fast-r12
----------------------

- The base is r13's (SIGNOFF PASS at 0.980 ns), whose clock branches above the output unit's port
  registers were swapped to SL ahead of its second round after routing.
- A threshold swap alone no longer makes a cell changed for legalization and rerouting
  (``footprint_place`` in ``flow/route_patch.tcl``); the change count against the base still
  counts it (``check_budget`` in ``flow/fast_eco.tcl`` and ``scripts/eco_count.tcl``).
- After the repairs, the clock branches above port registers more than 38 ps after the mean are
  swapped to SL (``flow/clock_patch.tcl``).

Extraction and repairs
----------------------

Extraction of the base (``flow/fast_extract.tcl``): 85 s. The round at 0.943 ns, with the base's
extracted parasitics for unchanged nets:

.. code-block:: text

   worst slack max -31.30
   worst slack min 7.42
   tns max -1718.09
   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0038] Inserted 19 buffers in 15 nets.
   [INFO FLW-0980] fast round 1, slew: 22 changed instances against the base, 0.02% of 110376 (limit 8%)
   [INFO RSZ-0094] Found 745 endpoints with setup violations.
   [INFO RSZ-0051] Resized 156 instances: 26 up, 0 up match, 0 down, 130 VT
   worst slack max 24.37
   [INFO FLW-0980] fast round 1, setup_sizing: 171 changed instances against the base, 0.15% of 110376 (limit 8%)
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   worst slack max 25.08
   [INFO RSZ-0046] Found 61 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 47 hold buffers.
   [INFO FLW-0980] fast round 1, hold: 219 changed instances against the base, 0.20% of 110376 (limit 8%)
   [INFO FLW-0964] clk: 61 port registers more than 38.0 ps after the mean of 516.7 ps, 11 drivers above them, 0 swapped to SL, 11 SL already
   [INFO FLW-0980] hold leftovers, pass 1: 0 endpoints under 3.0 ps buffered
   worst slack max 25.08
   worst slack min 10.00
   [INFO FLW-0985] fast round 1: 107 new, moved or resized instances, 246 nets to be routed again
   [INFO FLW-0984] fast round 1: 5021 more nets of neighbours within a micron, four rows up and down, to be routed again
   [INFO FLW-0987] 130 more nets around 2 pins found without access point before

Of the 219 changed instances, 130 are threshold swaps that keep their routes; 5,397 nets are
rerouted, against 17,002 in fast-r12, where the threshold swaps and their neighbourhoods were
rerouted too. The clock branch step found the drivers above the late port registers already at
SL, as r13's base left them.

Detailed route and its retries
------------------------------

The round's detailed route stopped at 40% of its first iteration with ``[ERROR DRT-1231]`` on
``u_builder.u_palette.entry[3][1]_reg/SE``, a pin that no earlier patch had named. The retry in a
new session (``flow/fast_retry.tcl``, its first use) rerouted that pin's neighbourhood too and
stopped at 70% of its first iteration on ``u_decoder.line_entry_q[136]_reg/SE``; the second retry,
with both pins' neighbourhoods rerouted, passed its first iterations (15,673 and 1,304
violations after the first two). Both pins are scan enables of scan flops, where r11 and r12's
patches had met scan inputs (``SI``). They are not yet in ``flow/access_pins.txt``, since adding
them would have made this round's inputs stale.

The second retry routed to ``0 routing violations left`` after eight iterations (15,673, 1,304,
706, 73, 16, 1, 1, 0) in 23 minutes, at a peak of 47.8 GB. Fill, final report and GDS took 364 s.

Change count and supply wiring (``make fast``):

.. code-block:: text

   eco_count: base 110376 instances, final 110443; added 67, removed 0, resized 40, threshold swapped 112, moved 0
   eco_count: 219 changed instances, 0.20% of the base's 110376 (limit 8%)
   grid_frozen: VDD has 78132 shapes, 78132 in the base; 0 removed, 0 added
   grid_frozen: VSS has 78300 shapes, 78300 in the base; 0 removed, 0 added

The round's own count said 130 threshold swaps in its setup repair; the project's count reads
112 against the base, since the hold repair then resized some of the same cells, which count once.

Timing in the flow's own session
--------------------------------

An OpenROAD session on the final database with its flat SDC at 0.943 ns, both corners and the
final SPEF (a script run by hand), before sign-off: setup -2.62 ps at
``u_builder.list_write_data[13]_reg/D`` and -1.28 ps at the enable of ``u_writer.cell_2871`` (TNS
-3.9 ps), hold +2.05 ps at ``u_output.fifo_head[0]_reg/D``, no pin over slew or capacitance, the
latest port register ``u_output.out_x[12]`` at +41.6 ps (late arrival at SS over the mean). The
round had read +25.1 ps before its detailed route: the reroute of 5,397 nets, with the retries'
neighbourhoods, cost 28 ps on the worst path. From this session the pending rows of the fast bin
were set before sign-off: slack open, clocks no longer.

Sign-off
--------

``make signoff-fast FAST_ROUNDS=1 RECORD=--record SIGNOFF_CORES=12`` (the round and its finish up
to date), whole run of ``signoff/bandolier_scc_fast.toml`` on the round's GDS:

.. code-block:: text

   SIGNOFF OPEN bandolier_scc_fast (not signed off): 28 passed; open: slack

   fail setup/func/SS: -0.002617 ns, u_builder.process_word[1]_reg/QN to
        u_builder.list_write_data[13]_reg/D; 2 of 46080 endpoints miss, by 0.003897 ns in all
   hold/func/FF: +0.006228 ns
   port_skew/func/SS/clk: 0.037948 ns (at most 0.04715), u_output.out_x[12]_reg/CLK; 0 of 1514 over
   port_skew/func/TT/clk: 0.032792 ns;  port_skew/func/FF/clk: 0.031198 ns
   slew/func/TT: 51.284 ps (at most 60); slew/func/SS: 0 pins over, worst 0.2055 ns
   ir drop/VDD: 2.1611 %, 15.1 mV;  ir drop/VSS: 1.761 %, 12.3 mV;  power 148.44 mW
   frozen (9 items), equiv, rtl, drc, lvs, routing, gatesim (24 of 24) pass

Own checks on the same database: SLVT 11.37% (12,557 of 110,427 cells), utilization 60.41%; the
floorplan check, clock report, scan shift and four-state run pass. ``make views FAST_ROUNDS=1``
built the fast hand-off set from it.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off, 0.943 ns)
     - fast-r12 on r12's base
     - fast-r13 on r13's base
   * - verdict
     - OPEN, 28 pass (slack, clocks)
     - OPEN, 28 pass (slack)
   * - setup at SS
     - -20.2 ps, 13 endpoints
     - -2.6 ps, 2 endpoints
   * - hold at FF
     - -0.14 ps, 1 endpoint
     - +6.2 ps
   * - clk port skew at SS
     - 50.5 ps, 44 registers over 47.15
     - 37.9 ps, none over
   * - changed instances
     - 427 (0.39%)
     - 219 (0.20%)
   * - nets rerouted
     - 17,002
     - 5,397, and the retries' neighbourhoods

What stays open
---------------

- Setup -2.6 ps on two endpoints: the route cost 28 ps on the worst path. The flow's second round
  (``FAST_ROUNDS=2``, the default) has not run on this base.
- The two pins found without access point are not in ``flow/access_pins.txt``.
