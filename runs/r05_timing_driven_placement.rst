r05: timing-driven placement on the fenced floorplan
====================================================

RTL at fd95006 (unchanged since r04), flow hooks at 833ead2. Global placement is timing driven
again, with one resizer pass at 20% overflow. Each macro keeps a halo as wide as its input hold
buffers (1.19 to 3.67 um) and the row halo in y, the pass-through stages are fenced within 15 um
of the north and south pins, and ``scan_en`` has the whole core cycle in the flow's SDC, since it
changes only between shift and capture.

.. image:: placement_r05.png

Two failures came first. With halos of no height the tap step cut the rows flush with the macros,
and the floorplan check found rows and cells within its 1.08 um keep-out. The halos now have the
row halo in y, and the check takes the larger of the row halo and each macro's own halo. Then
detailed placement stopped with DPL-0033 because one upsized stage flop lay 22 nm west of its fence:
the fence edge came from the macro column and was off the site grid. Fence edges are now on the
site grid.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - r04
     - r05
     - target
   * - instances after repair
     - 107,717
     - 109,240
     - 
   * - utilization after placement
     - 57.4%
     - 56.5%
     - 52% at the start
   * - SLVT share
     - 12.8%
     - 12.5%
     - at most 25%
   * - worst setup slack
     - -664.2 ps
     - -19.2 ps
     - -49 ps
   * - total negative slack
     - -1,570.5 ns
     - -0.026 ns
     - 

The worst path is an input budget, ``out_ready`` to ``u_output.event_group_reg/D`` (447 ps of
logic after 40% of the cycle at the port). The named stages, from ``stage_paths.txt``:

.. code-block:: text

   stage           slack_ps  stage_ps  logic_ps  cells  start -> end
   window read        349.7     576.4     336.6      9  u_window.g_bank[7]...u_macro/rd_out[116] -> u_engine.r1_odd[116]_reg/D
   aligner            301.3     625.0     559.9     17  u_engine.r1_lower_odd_reg/QN -> u_engine.r2_data[10]_reg/D
   adder              248.8     647.5     566.1     29  u_engine.r2_data[41]_reg/QN -> u_engine.r3_data[49]_reg/D
   lookup             294.1     633.1     559.5     17  u_lanes.fetch_select_q[124]_reg/QN -> u_lanes.lookup_pixel_q[30]_reg/D
   hazard stall       431.9     468.1     381.0     15  u_engine.stall_row_held[4]_reg/QN -> u_window.g_bank[5]...u_macro/addr_in[5]
   pass-through       339.0     578.3      39.3      3  ref_in[195] -> u_passthrough.stage_one[195]_reg/D
   pass-through       226.7     184.3     111.6      5  u_passthrough.stage_two[213]_reg/QN -> ref_out[213]
   AXI boundary       971.3     930.2     146.2     11  axil_rready -> u_registers.axil_arready_q_reg/D
   AXI boundary       979.6     166.4      68.6      5  u_registers.axil_rdata_q[30]_reg/QN -> axil_rdata[30]

The report's second hazard-stall row (stall decision to the engine's candidate registers) found no
path in this run because its end query named the lanes. With the query corrected, the same
database gives:

.. code-block:: text

   hazard stall       200.7     725.2     651.7     31  u_engine.u_issue.stall_request_held[5]_reg/QN -> u_engine.cand_row_select_held[8]_reg/D

That path has 651.7 ps of logic, 1.7 ps over the 650 ps allowed on the hazard stall, though its
slack is positive. Hold was not repaired at this stage. The SLVT share, utilization and floorplan checks
pass on the placed database.
