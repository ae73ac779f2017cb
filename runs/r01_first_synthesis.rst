r01: first synthesis at full size
=================================

The whole block was synthesized with the flow's own script (``flow/synth.tcl``) at the slow
corner, ``LANES`` = 4, RTL at a18ce9a. Registers keep their RTL names, clock gates are inferred
per enable, and the hazard-stall registers (``*_held``) are kept free of clock gates.

.. list-table:: Cells per unit, ``LANES`` = 4
   :header-rows: 1
   :widths: 20 12 12 12 14 30

   * - unit
     - cells
     - flops
     - clock gates
     - area (um2)
     - plan
   * - ``u_builder``
     - 18,000
     - 6,528
     - 205
     - 2,791
     - 9k with the WPP snapshot
   * - ``u_lanes``
     - 19,079
     - 3,028
     - 0
     - 2,567
     - 8k lanes and 1.5k transposer
   * - ``u_engine``
     - 14,557
     - 2,331
     - 0
     - 1,768
     - 6k with the scoreboard, 3k aligner and adders
   * - ``u_scoreboard``
     - 13,856
     - 2,209
     - 0
     - 1,865
     - (with the engine)
   * - ``u_decoder``
     - 8,506
     - 1,281
     - 37
     - 1,083
     - 6k
   * - ``u_output``
     - 4,872
     - 1,556
     - 18
     - 731
     - 2k
   * - ``u_dispatch``
     - 4,686
     - 1,487
     - 25
     - 711
     - 4k with the FIFOs
   * - ``u_writer``
     - 4,371
     - 1,509
     - 13
     - 684
     - 4k
   * - ``u_window``
     - 1,568
     - 17
     - 1
     - 182
     - 4k bank channels
   * - ``u_registers``
     - 1,179
     - 241
     - 4
     - 159
     - 1k
   * - ``u_passthrough``
     - 1,088
     - 544
     - 0
     - 182
     - 1k
   * - total
     - 91,770
     - 20,735
     - 303
     - 12,725
     - 50k, 12k flops, 7,000 um2

With ``LANES`` = 2 the same RTL gives 89,669 cells (``u_lanes`` 16,793), so the lanes move the
size by only 2.3k cells, not by the plan's share. ``LANES`` stays at 4, the value nearest 50,000
that also meets the locked throughput goal (``palette32_cycles`` 256, goal 256); at 2 the goal
would become 512 cycles for 2.5% fewer cells.

The block is 1.8 times the plan's cell estimate. The main differences from the plan:

- The written map of the scoreboard has one bit per group of both slots (2,048 flops with their
  set and clear logic and a 2,048:1 lookup). A map per 8x8 block would be smaller but could not
  record write-back that arrives before its CU is announced, which the release rule needs.
- The builder holds the WPP snapshot (3,840 flops), the CU palette (1,890) and the predictor
  words in flight.
- The lanes hold a second copy of the palette for the CU that is leaving (1,890 flops) and a
  one-hot lookup for each lane, and the output, writer and dispatcher FIFOs are all flops.

The outline was sized from this run: 51.97% utilization of a 277.2 x 213.3 um core (die 281.5 x
217.6 um, 1.294:1), with 18,024 um2 of macros and 12,702 um2 of cells.

Not checked in this run: timing, which the placement runs measure.
