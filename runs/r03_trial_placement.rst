r03: trial placement
====================

The block was placed on the designed floorplan, RTL at a18ce9a, with global placement not timing
driven (see r02), scan flops swapped in after the floorplan, sixteen chains stitched by location
(92 to 1,368 flops each, ``reg_clk`` flops on chains of their own), then ``repair_design`` and
detailed placement. Timing is with placement parasitics and ideal clocks at the slow corner, with
the flow's SDC.

.. image:: placement.png

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - target
   * - instances after repair
     - 102,932
     - 
   * - placed cell area
     - 15,122 um2
     - 
   * - utilization after placement
     - 56.6%
     - 52% at the start
   * - SLVT share
     - 10.3%
     - at most 25%
   * - worst setup slack
     - -415.5 ps
     - -49 ps
   * - total negative slack
     - -482.0 ns
     - 
   * - worst hold slack (fast)
     - -9.8 ps
     - repaired after the clock tree

``repair_design`` found 2,237 slew and 60 capacitance violations, resized 1,740 cells and inserted
5,613 buffers.

Worst path of each named stage (slack at 0.980 ns):

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - stage
     - slack (ps)
     - path
   * - window read
     - +334.6
     - ``u_window.g_bank[0].u_sram.u_macro/rd_out[19]`` to ``u_engine.r1_even[19]``
   * - aligner
     - +245.8
     - ``u_engine.r1_prefetch`` to ``u_engine.r2_residual[141]``
   * - adder
     - +332.3
     - ``u_engine.r2_residual[24]`` to ``u_engine.r3_data[22]``
   * - lookup
     - -216.0
     - ``u_lanes.fetch_index_q[16]`` to ``u_lanes.lookup_pixel_q[72]``
   * - hazard stall, lookup to decision
     - -415.5
     - ``u_engine.cand_row_held[1]`` through the scoreboard map to
       ``u_window.u_issue.stall_pending_held[1]``
   * - hazard stall, decision to macros
     - +435.3
     - ``u_engine.stall_odd_word_held[1]`` to ``u_window.g_bank[5].u_sram.u_macro/addr_in[1]``
   * - pass-through in
     - +329.0
     - ``ref_in[260]`` to ``u_passthrough.stage_one[260]``
   * - pass-through out
     - +203.7
     - ``u_passthrough.stage_two[157]`` to ``ref_out[157]``
   * - AXI boundary
     - -52.8
     - ``scan_en`` to ``u_registers.axil_araddr_q[3]`` (scan enable, free in the flow's SDC only)

The violating endpoints fall in these groups (9,556 endpoints, worst first):

- the scoreboard lookup and the issue decision in one stage: 1,332 ps of arrival, of which about
  500 ps is the buffer tree of the lookup row across the 2,048-bit map;
- two flops of the output merge that lost their RTL names in synthesis drive the lanes' pipeline
  enable and ``out_data`` (about 840 endpoints, to -253 ps);
- the palette lookup (-216 ps);
- the residual port into the residual FIFO (about 730 endpoints), with only 60% of the period
  left after the port budget;
- the synchronized core reset, with 2,200 loads (103 endpoints);
- ``scan_en`` into the scan enables (7,500 endpoints), which exist only in the flow's SDC, where
  ``scan_en`` is free so that shift paths get hold repair.

The fixes that follow are in the RTL: a registered stage between the map lookup and the issue
decision with a bypass of the writes in between, a registered one-hot index in the lanes, an
input register on the residual port, a registered ready from the output merge, and one registered
reset copy per unit. Placed timing is not yet within 5% of the period.
