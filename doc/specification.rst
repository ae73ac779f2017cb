Bandolier-SCC specification
===========================

Bandolier-SCC is the palette and intra-block-copy (IBC) reconstruction block of an HEVC
screen-content decoder core. It works at 4:4:4 and 10 bits with 64x64 CTUs, reconstructs palette
CUs of up to 32x32 and IBC CUs whose reference lies in a window of the current and the left CTU,
and merges its output with the reconstruction that the rest of the core writes back. It is one
flat block in ASAP7 with 16 SRAM macros, clocked at 1.02 GHz (``clk``, 0.980 ns) and raised to
1.06 GHz (0.943 ns) by a timing ECO on the routed database. Each of the chip's eight decode cores
carries one copy.

The ports, syntax elements, registers, error policy and resets are specified in the Bandolier-SCC
interface. The window ordering rules and their model checking are in the window ordering chapter.
This document describes the architecture, floorplan, clocking, power and test structure.

Data flow
---------

Syntax elements enter a four-entry FIFO and the CU dispatcher. Every CU of a CTU is announced in
decoding order, including the CUs that the rest of the core reconstructs and writes back (external
CUs). The dispatcher classifies each prediction unit of an IBC CU as near or upstream, by the
window rule of the interface, and sends:

- palette elements to the palette builder and the index-map decoder;
- one in-order command for every CTU start and every CU to the block-vector engine's front end,
  which orders the whole window: slot releases, the scoreboard, and the order in which palette and
  IBC CUs leave.

Palette and IBC CUs leave in decoding order through one output FIFO to ``out_``, and the same
groups are written into the window. Write-back enters the window writer, which merges it with the
block's own groups.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 20 60

   * - unit
     - instance
     - function
   * - dispatcher
     - ``u_dispatch``
     - syntax FIFO, element parser, PU classification, sequence stream
   * - palette builder
     - ``u_builder``
     - predictor list in two ``fakeregfile_64x64``, CU palette, WPP snapshot
   * - index-map decoder
     - ``u_decoder``
     - runs in scan-line coordinates, escape dequantizers, index-map and escape buffers
   * - palette lanes
     - ``u_lanes``
     - four-port palette lookup, escape select, 4x4 transposer
   * - block-vector engine
     - ``u_engine``
     - in-order front end, CU walker, prefetch and direct modes, prediction buffers, aligner, adder
   * - scoreboard
     - ``u_scoreboard``
     - slot ownership, written and expected maps, release decision
   * - window
     - ``u_window``
     - eight window banks with their row-phase select
   * - writer
     - ``u_writer``
     - write-back queue, slot check, merge, bank arbitration
   * - output
     - ``u_output``
     - output merge in decoding order, output FIFO, release toggles
   * - registers
     - ``u_registers``
     - AXI4-Lite slave, configuration, error flags and counters
   * - pass-through
     - ``u_passthrough``
     - two flop stages of the reference-fetch bus
   * - residual input
     - ``u_residual_input``
     - two-entry register stage of the ``res_`` port
   * - reset synchronizers
     - ``u_reset_core``, ``u_reset_reg``, ``u_reset_core_*``
     - two-flop synchronizers, one per clock domain, and a follower flop for every ``clk`` unit

Palette path
~~~~~~~~~~~~

The predictor list holds up to 128 entries of 30 bits in two ``fakeregfile_64x64`` macros, two
entries a word, used in turn. For each palette CU the builder reads the current list, keeps the
entries whose reuse flags are set, appends the new entries, holds the CU's palette of up to 63
entries in flops and writes the updated list into the other macro. With WPP, a 128 x 30 flop
snapshot keeps the list after the second CTU of a row for the first CTU of the next row.

The index-map decoder works in scan-line coordinates, so both traverse scans are the same to it,
and keeps the previous scan line in flops for copy-above runs. It writes scan groups (four
adjacent positions of one scan line in natural order, four 6-bit indices and four escape flags)
into the CU's ``fakeram7_256x32`` index-map buffer. Each escape value is dequantized and clipped
as it arrives, and the sample is placed into the CU's ``fakeram_256x128`` escape buffer by
read-modify-write of its scan group's word, so the buffer holds 10-bit samples only. A CU's map is
complete when its last escape sample is written, and its output starts only then. A run that
follows a full map is held at the decoder's input until the escape values ahead of it are placed,
or until placement waits for more, so the error that it sets depends on the element order alone.
It is ERROR.RUN after a complete map and ERROR.ELEMENT among the escape values. Index-map and
escape buffers are used in turn by consecutive CUs, so CU n+1 is decoded while CU n leaves.

The lanes read one scan group a cycle from both buffers. Each lane looks its index up in the
palette, one read port per lane, or takes the escape sample. A CU in vertical traverse passes
through a double-buffered 4x4 transposer and also leaves as horizontal groups. A 32x32 CU leaves
in 1024 / ``LANES`` cycles.

Block-vector engine
~~~~~~~~~~~~~~~~~~~

The engine walks an IBC CU in residual order (transform units in z-order, groups in raster order
within each), and finds for each group the prediction unit that covers it. A group of a near PU
is read from the window, one unaligned four-sample group a cycle. A group of an upstream PU is
not read, and its prediction is zero.

When CONFIG.PREFETCH is set, a prediction buffer is free, and the adder is still busy with an
earlier CU or a palette CU is leaving, the engine runs the CU in prefetch mode: it reads the
reference into one of the two ``fakeram_256x128`` prediction buffers while the adder works on
earlier groups, and the adder later streams the buffer with the residual. A lone CU gains nothing
from prefetch, since one single-port buffer can't be written and read in the same cycle, so every
other CU runs in direct mode: reads wait for their residual beat and go straight to the adder. A
direct-mode CU starts once every earlier CU has passed its last group to the writer stage.

.. list-table:: Block-vector loop in direct mode
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - C
     - candidate read: reference position, one-hot row, capture of one row of the written and
       expected maps
   * - L
     - lookup of the read's two groups in the captured rows, with every write since the capture
       ORed in
   * - I
     - hazard and bank decision, read issue to two banks
   * - R1
     - macro read data, 4:1 row-phase select in each bank channel, register (2 x 120 bits)
   * - R2
     - alignment shift by x[1:0], register (120 bits)
   * - R3
     - residual add and clip per sample, register
   * - W
     - window writer, write issue

A read issued in cycle 0 is written by cycle 5, and nothing stalls after issue. The map lookup
takes the two stages C and L ahead of I so that the 2,048-bit written map is never indexed by a
wide fan-out in the same cycle as the issue decision. The window ordering chapter gives the
bypass exactly. A read issues only
when its groups are written (or form an illegal reference), its banks are not written in that
cycle, the output FIFO has a credit for it and, in direct mode, its residual beat is present.
Every input of that decision is registered, and the stall is driven through duplicated flops to
the eight window macros and the lane enables. These enables are plain flop enables, not clock
gates, because a clock gate's enable setup and early clock would cost about 100 ps on this path.

Rates
~~~~~

A 32x32 palette CU leaves in 1024 / ``LANES`` cycles once its map is complete, 256 at ``LANES``
= 4. The index-map decoder takes one cycle for every scan group that a run touches. Escape
placement costs three cycles for each escape scan group in the Y pass and four in the Cb and Cr
passes. The builder needs about 12 + max(L/2 + 3, P + V) + N/2 + 2 cycles for a palette CU with
a predictor list of L entries, P reused entries, V value elements and N palette entries (109 at
L = 128 and N = 63), and a WPP save or restore costs 64 cycles, once per CTU row.

In direct mode an IBC read and the loop's own write four cycles earlier meet on one bank when
the vertical block vector puts the reference in the row phase being written. A 32x32 CU of 256
groups then takes these cycles, measured by the engine's unit bench with the reference already
written and the residual always present; where two figures are given, the first is for
``bv_x`` a multiple of 4:

.. list-table:: Direct-mode cycles of a 32x32 IBC CU
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - TU width
     - ``bv_y`` mod 4 = 0
     - 1
     - 2
     - 3
   * - 32
     - 288 / 256
     - 256
     - 256
     - 287 / 318
   * - 16
     - 256
     - 256
     - 256
     - 319 / 320
   * - 8
     - 256
     - 256
     - 319 / 382
     - 256
   * - 4
     - 256 / 319
     - 256
     - 256
     - 256

A read held at I with no hazard reads whichever of its two banks is free and the other one
later, and the engine keeps the upper group of the last read along a row. The testbench's
workload run measures the plan review's cases: the 16x16 CU at (16,32) with block vector
(-18,-1) after the CU that it references takes 79 cycles for 64 groups, a 32x32 case 287 cycles,
and a prefetched 16x16 CU behind a palette CU ends 66 cycles after the palette CU's last group.

Buffers
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - buffer
     - entries
     - note
   * - syntax FIFO
     - 4 + 1
     - registered head
   * - residual input stage and FIFO
     - 2 + 8
     - residual clamped to 12 bits, which changes no output
   * - write-back queue
     - 8
     - the block stops issuing above CONFIG.WB_STOP entries
   * - output FIFO
     - 8
     - a credit is taken at issue and returned when the group leaves on ``out_``
   * - palette order queue
     - 8 CUs
     - 
   * - lanes output skid
     - 2
     - registered ready from the output merge

Window
~~~~~~

The window holds the current CTU and the CTU before it, 128 x 64 pixels, in eight
``fakeram_256x128`` banks. Group g = x/4 in window coordinates (five bits, so g[4] is the slot)
and row y select bank 2 y[1:0] + g[0] and word {g[4], y[5:2], g[3:1]}. An unaligned read touches
groups g and g+1, always one even and one odd bank of the same row phase, so it takes one cycle.
Along a row the engine keeps the upper group of the last read, so a steady row needs one new bank
a cycle. All writes are whole aligned groups.

Floorplan
---------

The outline is a rectangle of 1.3:1 width to height, sized for 52% utilization of the first
synthesis (standard cells and macros over the core area). Every macro column is two macros high.
Macro pins lie on the left edge in M4, so a macro is only mirrored, never rotated, to face its
logic. From west to east:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - zone
     - contents
   * - F
     - input FIFOs, dispatcher, palette builder with both predictor-list macros, index-map
       decoder, registers
   * - P
     - escape and index-map buffer columns, pins facing east
   * - L
     - palette flops, lanes, transposer
   * - WE
     - even window banks: two columns facing a channel that holds their row-phase select
   * - C
     - block-vector engine, scoreboard, aligner, adders, writer, output merge
   * - PB
     - prediction buffer column, pins facing C
   * - WO
     - odd window banks, arranged like WE
   * - O
     - output FIFO, east pins, and the pass-through corridor

The macro columns run north to south, parallel to the pass-through bus, so the bus crosses no
macro. It runs on M5 and M7 in zone O, and its two stages are fenced within 15 um of the north and
south pins. Syntax, residual, write-back, register, clock, reset and scan input pins are on the
west edge, the output and scan output pins on the east edge.

The palette's entry flops belong to ``u_builder`` but sit in zone L: each of them is copied into
the lanes over a net of its own (1,891 nets), while the builder writes them over a shared bus.
Zone widths follow the synthesized area of their units, with the palette cluster (the entry
flops, their combinational fan-out cone inside the builder and the cells that feed only them)
counted in zone L. Global placement holds the lanes and the palette cluster in zone L and the
escape column's pin face by a fence, which is removed before the resizer's and the clock tree's
buffers are placed; without it both units straddled the escape column and the global route
overflowed 430 times (r10), with it 95 times (r11).

Clocking and reset
------------------

Both clocks come from the core's clock generator. ``reg_clk`` has twice the period of ``clk`` and
rising edges aligned with it, so the two are timed together and need no synchronizer. The error
flags and counters are ``clk`` flops read by the ``reg_clk`` path, because a one-cycle ``clk``
event would be missed by a ``reg_clk`` flop half the time.

A transfer on ``out_`` is registered beside the port before it becomes the group and CU events,
so GROUP_COUNT and CU_COUNT take it in at the second ``clk`` edge after the edge that takes the
group, one cycle later than a direct count. The extra register keeps ``out_ready``, which has half
a cycle of input budget, off the path across the die to the counters.

The ``clk`` tree is built with the SRAM clock pins detached and hung on the register tree after
the tree is built, so that macros and flops share one balanced tree. ``reg_clk`` has its own small
tree, balanced against ``clk`` at the register boundary. Clock gates are ``ICGx*`` cells inferred
per enable in synthesis, with their test enable on ``scan_en``.

Port budgets count from the mean clock arrival, so every register on a port path (the scan
chains' ends included) must arrive within 5% of the period of the mean of those registers, which
is the mean that sign-off's port skew takes. After
the tree, port registers of early leaves get a buffer of their own; after routing, a port register
that still arrives late moves to a net of its own clock tree, under the same gate or the port,
whose loads arrive nearest the mean (run r12). Ahead of the second round of repair after routing,
the drivers of the clock branches above the port registers that are still late take the SL
flavour of their size, where the branch is late as a whole and no port register below them is
early (runs r13 and r14: 32 drivers each, among them those above the output unit's gated registers and the
output FIFO's ungated leaves). A threshold swap keeps the cell's footprint and pins, so the tree's
routes stay as they are. That session measures lateness against the mean of all ``clk``
registers; the flow's base ECO stage, after the repair after routing, measures it against the mean of the port
registers and swaps the drivers above those still more than 40 ps late, from the leaf up, while no
register below a driver arrives more than 30 ps before that mean (run r17: the output unit's gate,
the buffer below it, and the delay buffer and leaf buffer above it).

Each reset enters through a two-flop synchronizer of its own clock, asserted asynchronously and
released synchronously. In the ``clk`` domain every unit takes its reset from a follower flop of its
own (``u_reset_core_`` followed by the unit's name), asserted with ``rst_n`` and released one edge
after ``u_reset_core``. No single net then carries the synchronous reset of the whole block, and all
units leave reset in the same cycle. Every other flop has a synchronous reset, or none where it
holds data only, so every such flop can be a scan flop.

Power
-----

The grid has M1 and M2 rails, vertical M5 straps over the logic and over every macro to reach the
macros' M4 pins, and an M8 and M9 mesh. Signals use M2 to M7. The block is fed from bumps above
it, each rail's bumps on a 50 um square grid with VSS offset by 25 um in both axes from VDD, and
each bump is a 16 um pad given to sign-off as source points on the M9 straps under it. Macros are
counted at 4 mW (256x128), 1.5 mW (256x32) and 2 mW (64x64). Static IR drop must stay within 3% of
the supply per rail.

Scan
----

Every flop but the reset synchronizers' is a scan flop ``SDFHx*``, swapped in after the floorplan.
Sixteen chains are stitched by location after global placement, with the ``reg_clk`` flops on
chains of their own. ASAP7's scan flop has only QN, so a chain inverts at every flop. ``scan_en``
is held low by case analysis in the functional mode and left free in the shift mode, where both
clocks run at 10 ns.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 25 25 10 40

   * - use
     - macro
     - count
     - access
   * - window banks
     - ``fakeram_256x128``
     - 8
     - one read or one write a cycle each
   * - escape buffers
     - ``fakeram_256x128``
     - 2
     - in turn per palette CU
   * - prediction buffers
     - ``fakeram_256x128``
     - 2
     - in turn per prefetched IBC CU
   * - index-map buffers
     - ``fakeram7_256x32``
     - 2
     - in turn per palette CU
   * - predictor list
     - ``fakeregfile_64x64``
     - 2
     - one read and one write port, in turn per palette CU

Each macro sits behind a wrapper module. The kit's model of ``fakeregfile_64x64`` has the wrong
ports, so the project simulates all three macros with its own models, written from their LEF and
Liberty views. Those views are abstract and have one timing corner only, so every timing and power
figure that rests on them is an estimate, and the macros carry a 10% derate.
