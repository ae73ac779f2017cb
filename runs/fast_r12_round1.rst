fast-r12: the 1.06 GHz ECO, round 1 on r12's base
=================================================

``make signoff-fast RECORD=--record SIGNOFF_CORES=8`` at b553eef on r12's final database (RTL
ef96756), the first ``fast`` round that reaches its detailed route. The record is written while
the run goes on; each section names what had been read when it was written. Figures come from
``build/flow/logs/fast_round1*.log`` and the later logs named in each section.

Tries before this one
---------------------

- First try (flow at 1604ace): the round stopped in its first repair with ``[ERROR RSZ-0074]
  Failed to build tree from global routes for pin 'wire18438/Y' and net 'net18437' ... found
  route to 10 pins, expected 11``. The base's repair after routing legalizes cells after their
  nets' last global route, so that the routes kept in the database miss pins. A fresh
  ``global_route`` before the repairs gave the same error (second try). The round now estimates
  changed nets from their placement.
- Third try (flow at 5c91a6a): the repairs ran as below, and the detailed route stopped in its
  third iteration (38,989 and 4,234 violations after the first two) with ``[ERROR DRT-1231] Pin
  u_builder.count_flags\[24\]_reg/SI does not have access point``, after about 40 minutes. The
  round now reroutes around the pins that the router found without access point before
  (``flow/access_pins.txt``), and a DRT-1231 stop is retried in a new session from the database
  before the route (``flow/fast_retry.tcl``).

Extraction and repairs
----------------------

Extraction of the base (``flow/fast_extract.tcl``): 94 s. The round at 0.943 ns, with the base's
extracted parasitics for unchanged nets:

.. code-block:: text

   worst slack max -53.09
   worst slack min -0.39
   tns max -2584.48
   [INFO RSZ-0034] Found 104 slew violations.
   [INFO RSZ-0039] Resized 21 instances.
   [INFO RSZ-0038] Inserted 126 buffers in 84 nets.
   worst slack max -45.09
   [INFO FLW-0980] fast round 1, slew: 147 changed instances against the base, 0.13% of 110141 (limit 8%)
   [INFO RSZ-0094] Found 1012 endpoints with setup violations.
   [INFO RSZ-0051] Resized 186 instances: 30 up, 0 up match, 0 down, 156 VT
   worst slack max 25.24
   [INFO FLW-0980] fast round 1, setup_sizing: 323 changed instances against the base, 0.29% of 110141 (limit 8%)
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 112 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 88 hold buffers.
   worst slack max 25.24
   worst slack min 8.06
   [INFO FLW-0980] fast round 1, hold: 427 changed instances against the base, 0.39% of 110141 (limit 8%)
   [INFO FLW-0980] hold leftovers, pass 1: 0 endpoints under 3.0 ps buffered
   [INFO FLW-0985] fast round 1: 427 new, moved or resized instances, 940 nets to be routed again
   [INFO FLW-0984] fast round 1: 15941 more nets of neighbours within a micron, four rows up and down, to be routed again
   [INFO FLW-0987] fast round 1: 121 more nets around 2 pins found without access point before

Setup closed at the estimate by threshold swaps (156) and 30 size-ups; the buffering pass found
nothing left, and the hold repair and its leftovers left +8.1 ps. The round changed 427 of the
base's 110,141 counted instances (0.39%) before its detailed route.

Detailed route
--------------

The round's detailed route (14 threads) reached zero violations after ten iterations, with no
DRT-1231 this time:

.. code-block:: text

   39682 4472 2764 324 80 27 16 15 15 0
   [INFO FLW-0976] fast_round1: 0 routing violations left

The round's database then took the stock fill, final report and GDS steps in the variant
``fast`` (``fast_finish``).

Change count and grid
---------------------

``make fast`` after the finish steps, on the variant's ``6_final.odb`` against the base's:

.. code-block:: text

   eco_count: base 110141 instances, final 110371; added 230, removed 0, resized 97, threshold swapped 100, moved 0
   eco_count: 427 changed instances, 0.39% of the base's 110141 (limit 8%)
   PASS eco_count
   grid_frozen: VDD has 78132 shapes, 78132 in the base; 0 removed, 0 added
   grid_frozen: VSS has 78300 shapes, 78300 in the base; 0 removed, 0 added
   PASS grid_frozen

Sign-off
--------

Whole run of ``signoff/bandolier_scc_fast.toml`` at ``-j 8`` with ``--record``:

.. code-block:: text

   SIGNOFF FAIL bandolier_scc_fast (not signed off): 27 passed; failed: slack, clocks;
   not applicable: antenna, rebuilt, levels, faults, record

   fail setup/func/SS: -0.020206 ns, u_lanes.u_transposer.read_active_q_reg/QN to
        u_lanes.lookup_pixel_q[42]_reg/D; 13 of 46080 endpoints miss, by 0.09795 ns in all
   fail hold/func/FF: -0.000138 ns, u_writer.own_write_word[0]_reg/QN to
        u_window.g_bank[3].u_sram.u_macro/addr_in[0]; 1 of 46080 endpoints miss
   fail port_skew/func/SS/clk: 0.050458 ns (at most 0.04715), u_output.out_x[12]_reg/CLK at
        0.5355, mean 0.485; 44 of 1514 port registers over
   port_skew/func/TT/clk: 0.040465 ns, 0 over;  port_skew/func/FF/clk: 0.035613 ns, 0 over
   slew/func/TT: 52.071 ps (at most 60); 0 of 21997 clock pins over
   electrical: 13 of 13 items passed (no slew or capacitance pin over)
   frozen: 9 of 9 items passed;  equiv: 6 of 6;  rtl, drc, lvs, routing, gatesim (24 of 24) pass
   drop/VDD: 2.161 %, drop/VSS: 1.7607 %;  power 148.41 mW

The verdict is FAIL rather than OPEN because ``signoff/pending`` had no rows for
``bandolier_scc_fast`` when the run started; its two rows were written from this run's figures
after it. A second whole run on the same database (``signoff run signoff/bandolier_scc_fast.toml -j 8
--out build/signoff-fast-verdict``, without ``--record``) then read:

.. code-block:: text

   SIGNOFF OPEN bandolier_scc_fast (not signed off): 28 passed; open: slack, clocks; not applicable: antenna, rebuilt, levels, faults

Own checks on the variant's final database: SLVT 11.37% (12,543 of 110,355 cells),
utilization 60.39%, floorplan, clock report, scan shift and four-state pass.

Before and after
----------------

.. list-table:: At 0.943 ns, sign-off's figures for the round, the round's own estimates for the start
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base database at 0.943 ns (round start)
     - after round 1
   * - setup WNS at SS
     - -53.1 ps (TNS -2,584 ps)
     - -20.2 ps (TNS -98 ps, 13 endpoints)
   * - hold WNS at FF
     - -0.4 ps
     - -0.14 ps
   * - slew pins over
     - 104 found by the repair
     - none
   * - changed instances
     - 0
     - 427 (0.39%)

What failed or went unchecked
-----------------------------

- Setup: the round met +25.2 ps at its estimate, and the detailed route of 17,002 nets (the
  changed ones and their neighbourhoods) cost 45 ps on the lanes' lookup path. A second round
  (``FAST_ROUNDS=2``) was not run.
- Port skew: the ECO keeps the base's clock tree; its limit is 5% of the shorter period, so the
  base's late output registers miss it by more here.
- The restart after DRT-1231 in a new session was not needed in this try and has not run.
- The hand-off views were built after the run (``make views``).

Hand-off views
--------------

``make views`` then built ``build/flow/views/base`` and ``build/flow/views/fast`` (about twelve
minutes): GDS, LEF, Liberty at SS and FF, netlist, SPEF at both corners and the func and shift
SDC of each database, the fast set's func SDC at ``clk`` 943 ps and ``reg_clk`` 1,886 ps. In the
base's views, ``out_valid``'s first rising delay entry reads 705.4 ps in the slow Liberty and 409.7
ps in the fast one, each from its own session.
