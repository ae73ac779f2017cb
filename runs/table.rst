Runs
====

Each row is one flow run that decided something. Slack is at the slow corner in the functional
mode with the flow's SDC (``scan_en`` free) and ideal clocks, from placement-estimated
parasitics. Hold is at the fast corner. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 10 12 10 10 8 16

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - r01
     - a18ce9a
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 12,725
   * - r02
     - a18ce9a
     - global placement, stopped
     - 
     - 
     - 
     - 0.29
     - 
     - 
   * - r03
     - a18ce9a
     - detailed placement
     - -415.5
     - -482.0
     - -9.8
     - 
     - 
     - 15,122
   * - r04
     - fd95006
     - detailed placement
     - -664.2
     - -1,570.5
     - -9.7
     - 
     - 
     - 16,234
   * - r05
     - fd95006
     - detailed placement
     - -19.2
     - -0.026
     - 
     - 
     - 
     - 15,676
   * - r06
     - fd95006
     - global route, signed off unrouted
     - -224.1
     - -93.8
     - -136.7
     - 3,897
     - 
     - 
   * - r07
     - df6ef39
     - detailed route, first iteration
     - -141.9
     - -43.1
     - -53.3
     - 353
     - 
     - 
   * - r08
     - df6ef39
     - detailed route (5 iterations), GDS, whole sign-off
     - -55.3
     - -0.467
     - -40.3
     - 466
     - 74
     - 17,218
   * - r09
     - ef96756
     - detailed route to 0, repair after routing, GDS, whole sign-off
     - -51.8
     - -0.256
     - -2.7
     - 100
     - 0
     - 17,426
   * - r10
     - ef96756
     - detailed route (19 violations after 29 iterations); no final database (the session ended in the repair after routing)
     - +5.0 (global route, after repair)
     - 0.000
     - -51.3 (global route)
     - 430
     - 19
     - not read
   * - r11
     - ef96756
     - whole sign-off run (SIGNOFF OPEN: slack, clocks, electrical)
     - -6.1 (sign-off)
     - 0.010
     - -17.5 (sign-off)
     - 95
     - 0
     - not read
   * - r12
     - ef96756
     - whole sign-off run of the base (SIGNOFF OPEN: slack, clocks, electrical)
     - -16.1 (sign-off)
     - 0.024
     - -0.4 (sign-off)
     - 95 (r11's)
     - 0
     - not read
   * - r13, first try
     - ef96756
     - whole sign-off run of the base (SIGNOFF FAIL: electrical row left in pending; open: slack, clocks)
     - +7.4 (sign-off)
     - 0
     - -17.6 (sign-off)
     - 95 (r11's)
     - 0
     - not read
   * - r13
     - ef96756
     - whole sign-off run of the base (SIGNOFF PASS)
     - +5.7 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 95 (r11's)
     - 0
     - 18,027
   * - r14
     - ef96756
     - whole sign-off run of the base, both rounds of repair after routing under the present scripts (SIGNOFF PASS)
     - +5.2 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 95 (r11's)
     - 0
     - 18,029
   * - r15
     - ef96756
     - whole sign-off run of the base rebuilt from an empty build folder, r14's flow (SIGNOFF PASS, r14's figures)
     - +5.2 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 95
     - 0
     - 18,029
   * - r16a
     - 091b7a0
     - global route, stopped at the start of detailed route (``wb_valid`` path)
     - -31.3 (global route, after repair)
     - 0.036
     - -6.0
     - 92
     - 
     - 
   * - r16
     - 71eafd9
     - whole sign-off run of the base after both rounds of repair after routing (SIGNOFF FAIL: slack, clocks, electrical)
     - -46.7 (sign-off)
     - 0.592
     - +5.6 (sign-off, func at FF)
     - 39
     - 0
     - 
   * - r17
     - 71eafd9
     - r16's routed database through the base ECO stage (``flow/base_eco.tcl``), fill and finish; whole sign-off run (SIGNOFF PASS, 28 pass)
     - +16.1 (sign-off)
     - 0
     - +5.6 (sign-off, func at FF)
     - 39 (r16's)
     - 0
     - 
   * - r18
     - fe3cc70
     - r17's base ECO database through the RTL ECO stage (``flow/rtl_eco.tcl``), fill and finish; whole sign-off run (SIGNOFF PASS, 28 pass)
     - +16.3 (sign-off)
     - 0
     - +5.6 (sign-off, func at FF)
     - 39 (r16's)
     - 0
     - 
   * - fast-r12
     - ef96756
     - ECO round 1 on r12's base, whole sign-off run (SIGNOFF OPEN: slack, clocks)
     - -20.2 (sign-off, at 0.943 ns)
     - 0.098
     - -0.14 (sign-off)
     - 95 (r11's)
     - 0
     - not read
   * - fast-r13
     - ef96756
     - ECO round 1 on r13's base, whole sign-off run (SIGNOFF OPEN: slack)
     - -2.6 (sign-off, at 0.943 ns)
     - 0.004
     - +6.2 (sign-off)
     - 95 (r11's)
     - 0
     - 18,035
   * - fast-r15
     - ef96756
     - two ECO rounds on r15's base, whole sign-off run (SIGNOFF PASS, fast-r14's figures)
     - +6.0 (sign-off, at 0.943 ns)
     - 0
     - +9.5 (sign-off)
     - 95
     - 0
     - 18,039
   * - fast-r17
     - 71eafd9
     - two ECO rounds on r17's base, whole sign-off run (SIGNOFF PASS, 29 pass)
     - +3.9 (sign-off, at 0.943 ns)
     - 0
     - +5.7 (sign-off)
     - 39 (r16's)
     - 0
     - 
   * - fast-r18
     - fe3cc70
     - two ECO rounds on r18's base (round 1 retried once after DRT-1231), whole sign-off run (SIGNOFF PASS, 29 pass)
     - +1.2 (sign-off, at 0.943 ns)
     - 0
     - +6.0 (sign-off)
     - 39 (r16's)
     - 0
     - 

Slack of r06 and r07 is at global-route parasitics with propagated clocks after the clock tree,
for r07 after setup repair and its reroute. Slack of r08 is sign-off's, at extracted parasitics on
the routed database before any repair after routing (hold at the fast corner); its DRC column
counts the detailed router's violations left. Slack of r09 is sign-off's, after the repair after
routing.

Records: ``r01_first_synthesis.rst``, ``r02_timing_driven_placement.rst``,
``r03_trial_placement.rst``, ``r04_placement_after_rtl_fixes.rst``,
``r05_timing_driven_placement.rst``, ``r06_first_full_pass.rst``, ``r07_routed_pass.rst``,
``r08_routed.rst``, ``r09_routed.rst``, ``r10_routed.rst``, ``r11_routed.rst``,
``r12_routed.rst``, ``r13_routed.rst``, ``r14_routed.rst``, ``r15_rebuild.rst``, ``r16_routed.rst``, ``r17_base_eco.rst``, ``r18_rtl_eco.rst``, ``fast_r12_round1.rst``,
``fast_r13_round1.rst``, ``fast_r14.rst``, ``fast_r15.rst``, ``fast_r17.rst`` and ``fast_r18.rst``. The RTL
freeze is recorded in ``rtl_freeze.rst``, and a synthesis that keeps the state machines' RTL encoding in ``synthesis_register_names.rst``.
