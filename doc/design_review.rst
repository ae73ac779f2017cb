Bandolier-SCC design review
===========================

The plan was reviewed before design work by reviewers who had no part in it and were given only
the requirements and the plan. They worked concrete cases through it and reported faults that they
could show. A second review of the plan added cases S1 to S6. Each finding below has its failing
case, its severity, the fix that was made, and the test or run that covers it. Bench runs are named
by their plusargs (``+test=NAME``), and the directed cases inside a run by their task names.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 27 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - A slot is reused while an IBC CU still reads it, or a late write-back of the leaving CTU
       lands on the new CTU's groups.
     - A slot changes owner only when every group of its old CTU is written, no beat of it is in
       the writer or on ``wb_`` in the cycle before, and every read of the CTU between them has
       issued. A CTU at the position of the CTU before waits until that CTU is complete. The
       release toggles ``out_release``. A released slot takes no beat in the cycle of its release
       or of its toggle's first showing, since the core sent those before it could see the toggle.
       Write-back into a CTU with no slot is dropped and flagged.
     - ``+test=writeback`` (early write-back of CTU n+1 under back-pressure, late write-back of
       CTU n-1, ``test_write_back_at_release``, ``test_write_back_at_position_release``),
       ``test_release_late_write_back`` and
       ``test_one_ctu_pictures`` in ``+test=window``, and the ``window_protocol`` model
   * - R2
     - medium
     - Direct-mode IBC runs at half rate when the loop's write uses the row phase of the next read,
       and a lone prefetched CU takes twice as long.
     - Prefetch only where it overlaps earlier work. The engine keeps the upper group of the last
       read and reads a held candidate's free bank early. The rate is stated in the specification.
     - ``+test=workload`` prints ``ibc_direct16_cycles``, ``ibc_direct32_cycles`` and
       ``ibc_prefetch16_cycles``
   * - R3
     - medium
     - Palette output starts while an escape at scan position 0 is still being placed.
     - The map is complete only when its last escape sample is written.
     - ``+test=palette`` (escape at the first and the last scan position, back-to-back CUs)
   * - R4
     - high
     - A CU with one near and one far PU is either clamped with a false error or asks upstream for
       samples that only the window holds.
     - Each PU is classified. Upstream PUs arrive added to the residual, and a CU with no near PU
       is external.
     - ``+test=ibc`` (near and far, near and inter, all far)
   * - R5
     - high
     - With WPP, the first palette CU of a row reuses an entry from a later list than the one saved
       after the second CTU of the row above.
     - A 128 x 30 flop snapshot, saved at the end of the second CTU and restored at the row start.
     - ``+test=wpp`` (restore reusing entry 0 at the row start)
   * - R6
     - high
     - An 850 ps stage misses the base clock by about 50 ps, and a 750 ps stall into a clock gate
       by about 40 ps.
     - 700 ps of logic a stage after placement, 650 ps on the hazard stall, and plain flop enables
       on the stall (registers named ``*_held``, kept free of clock gates).
     - Placed timing at the slow corner in the functional mode, per stage, in the placement run
       record
   * - R7
     - medium
     - A one-cycle error pulse is missed by a ``reg_clk`` flop, a counter counts half the events,
       and a held clear erases a new error.
     - Flags and counters are ``clk`` flops read by the register domain, and a clear reaches the
       core for exactly one ``clk`` cycle.
     - ``+test=registers`` (drops on even and odd cycles, a burst counted exactly, a clear swept
       across a new error)
   * - R8
     - medium
     - An escape value of 1636 at qP 0 needs 11 bits, and four such pixels do not fit a 128-bit
       word.
     - Escape values are dequantized and clipped as they arrive, and the buffer holds 10-bit
       samples.
     - ``+test=palette`` (all-escape 32x32 CU at qP 0 and qP 63)
   * - R9
     - high
     - One source point a bump on a 50 um pitch gives 3.0 to 3.3% of static drop, and the macro
       estimates come on top of the Liberty clock-pin power.
     - Bumps are 16 um pads given as source points over the pad, and the grid is sized for the
       summed power.
     - Sign-off ``ir`` on the routed database: 3.23% on VDD and 3.74% on VSS in r08, 2.08% and
       1.61% in r09 with the M8 and M9 straps at twice the density, 2.09% and 1.71% in r11, 2.10%
       and 1.71% in r12, r13 and r14, 2.33% and 1.71% in r17
   * - R10
     - medium
     - The unit budgets sum to 42,000 cells, not 50,000, and about 2,000 macro inputs need hold
       buffers that were not placed.
     - Cells are counted per unit, flow-added cells are budgeted apart, and the macro channels
       are sized for hold buffers.
     - Cell count per unit at the first synthesis in its run record; the hold buffers of run r09
       (50 after the tree, 91 more after routing, in ``runs/r09_routed.rst``), and of run r12
       (465 by the repair after routing and 37 leftover buffers in eight passes, in
       ``runs/r12_routed.rst``), of run r13 (109 more in the second round, hold +7.4 ps at
       sign-off, in ``runs/r13_routed.rst``), and of run r14, whose two rounds ran under the
       present scripts (465 and 37 leftover buffers in the first, 90 in the second, hold +8.1 ps
       at sign-off, in ``runs/r14_routed.rst``), and of runs r16 and r17 on the repaired RTL (556
       and 172 leftover buffers in r16's first round, hold +5.6 ps at sign-off in r17, in
       ``runs/r16_routed.rst`` and ``runs/r17_base_eco.rst``)
   * - S1
     - high
     - A slot passes to CTU C while CTU A's last palette CU waits for ``out_ready``, and its groups
       later overwrite C's write-back.
     - A slot is released only when every group of every CU of its old CTU, the block's own
       included, is written.
     - ``test_release_palette_backpressure`` in ``+test=window``, and the planted fault of the
       ``window_protocol`` model
   * - S2
     - high
     - One transform size per CU misplaces the residual of a CU that mixes 8x8 and 16x16 TUs.
     - The IBC CU carries its transform tree as split flags, and the engine walks it.
     - ``+test=ibc`` (32x32 CU with a mixed tree)
   * - S3
     - high
     - Write-back that arrives before its CU is dispatched is never recorded, and the block hangs.
     - Written groups are recorded per slot from its release, announced or not.
     - ``test_write_back_before_announcement`` in ``+test=window``
   * - S4
     - high
     - With WPP and no palette CU in the second CTU of a row, the snapshot keeps the older list.
     - A save takes the list as it stands at the end of the save CTU, by reading it from the macro.
     - ``+test=wpp`` (CTU (1,1) saves without a palette CU, checked at (0,2))
   * - S5
     - medium
     - A CU with a far and a near PU and no coded residual leaves the number of residual beats
       open.
     - Any IBC CU with an upstream PU sets ``residual`` and sends beats for the whole CU.
     - ``+test=ibc`` (far upper PU, near lower PU, no coded residual)
   * - S6
     - high
     - CTUs with only inter CUs send no output beat, so a release indication on the output
       sideband is never seen.
     - The release is a registered toggle per slot, independent of ``out_valid`` and
       ``out_ready``.
     - ``test_external_only_ctus`` in ``+test=window``, and ``+test=writeback`` (consecutive
       inter-only CTUs)
