r04: placement after the first timing fixes
===========================================

The flow of r03 (global placement not timing driven) with the placement hooks as they stood in
the working tree during the run (parallel unit mapping and the zone changes, later committed in
2d3d7dd and set back in cf06c35 after a CI failure), RTL at fd95006, which adds the two
lookup stages ahead of the issue decision, the lanes' one-hot index, the registered output merge
and lanes skid, the residual input stage and one reset follower per unit. Timing is with
placement parasitics and ideal clocks at the slow corner, with the flow's SDC.

.. image:: placement_r04.png

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - r03
     - r04
     - target
   * - cells at synthesis
     - 91,770
     - 97,698 placed before repair
     - about 50,000
   * - instances after repair
     - 102,932
     - 107,717
     - 
   * - utilization after placement
     - 56.6%
     - 57.4%
     - 52% at the start
   * - SLVT share
     - 10.3%
     - 12.8%
     - at most 25%
   * - worst setup slack
     - -415.5 ps
     - -664.2 ps
     - -49 ps
   * - total negative slack
     - -482.0 ns
     - -1,570.5 ns
     - 
   * - worst hold slack (fast)
     - -9.8 ps
     - -9.7 ps
     - repaired after the clock tree

Every named stage now has positive slack:

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - stage
     - slack (ps)
     - logic (ps)
     - path
   * - window read
     - +443.2
     - 233
     - ``u_window.g_bank[0].u_sram.u_macro/rd_out[85]`` to ``u_engine.r1_even[85]``
   * - aligner
     - +227.9
     - 563
     - ``u_engine.r1_lower_odd`` to ``u_engine.r2_data[32]``
   * - adder
     - +304.1
     - 531
     - ``u_engine.r2_data[31]`` to ``u_engine.r3_data[35]``
   * - lookup
     - +350.6
     - 500
     - ``u_lanes.fetch_select_q[149]`` to ``u_lanes.lookup_pixel_q[63]``
   * - hazard stall, decision to macros
     - +389.4
     - 434
     - ``u_engine.stall_row_held[2]`` to ``u_window.g_bank[2].u_sram.u_macro/addr_in[3]``
   * - pass-through in
     - +190.5
     - 183
     - ``ref_in[25]`` to ``u_passthrough.stage_one[25]``
   * - pass-through out
     - +239.0
     - 78
     - ``u_passthrough.stage_two[270]`` to ``ref_out[270]``
   * - AXI boundary
     - +969.9
     - 148
     - ``axil_rready`` to ``u_registers.axil_arready_q``

The scoreboard path of r03 (-415.5 ps) no longer appears among the violations. The worst
slack moved to paths that the new registers exposed (8,728 violating endpoints):

- ``u_decoder.lane_buffer_q`` selects the decoder's map-complete flag for the lanes, which start a
  CU on it, take the palette from the builder and load 1,890 palette flops and the fetch stage in
  the same cycle: 2,475 endpoints, worst -664.2 ps. The next fix registers the map-complete
  indication per buffer and the lanes' start decision.
- The candidate-stage load enable of the engine (``u_engine.u_issue.stall_valid_held`` to the
  one-hot row ``cand_row_select_held``): 88 endpoints, -217.3 ps.
- ``u_decoder.cu_size_q``: 34 endpoints.
- ``scan_en`` into the scan enables: 6,126 endpoints, worst -321.8 ps, TNS -446.8 ns. These exist
  only in the flow's SDC, where ``scan_en`` is free for hold repair of the shift paths; the
  sign-off modes hold it constant. The flow's SDC should give it a smaller budget.

Placed timing is still not within 5% of the period. CI passed on the RTL of this run with the
hooks of 48d2059, on a clean clone, in about 25 minutes.
