Bandolier-SCC interface
=======================

Bandolier-SCC reconstructs the palette and intra-block-copy (IBC) coding units of an HEVC
screen-content decoder at 4:4:4 and 10 bits, with 64x64 CTUs. This document specifies what is
seen at its ports and registers. The architecture, floorplan and clocking are in the Bandolier-SCC
specification.

Conventions
-----------

A pixel is 30 bits: Y in bits 9:0, Cb in bits 19:10 and Cr in bits 29:20. A group is four
horizontally adjacent pixels of one row, with its left pixel at a multiple of 4 in x. A 120-bit
group word holds pixel k (k = 0 is the leftmost) in bits 30k+29:30k. Positions are picture
coordinates in luma samples, x and y from 0 to 8191. A CTU is addressed by its column and row,
``ctu_x = x >> 6`` and ``ctu_y = y >> 6``.

Every valid/ready port transfers a word in a cycle in which valid and ready are both high. Valid
never waits for ready, and a word is held until it is taken. The write-back port has no ready.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 0.980 ns
   * - ``reg_clk``
     - in
     - 1
     - register clock, twice the ``clk`` period, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - asynchronous active-low reset of the ``clk`` domain
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous active-low reset of the ``reg_clk`` domain
   * - ``se_valid``, ``se_ready``, ``se_data``
     - in, out, in
     - 1, 1, 64
     - syntax elements from the entropy decoder
   * - ``res_valid``, ``res_ready``, ``res_data``
     - in, out, in
     - 1, 1, 192
     - residual beats from the inverse transform
   * - ``wb_valid``, ``wb_data``, ``wb_x``, ``wb_y``
     - in
     - 1, 120, 13, 13
     - write-back of groups reconstructed by the rest of the core, valid only
   * - ``out_valid``, ``out_ready``, ``out_data``
     - out, in, out
     - 1, 1, 120
     - reconstructed groups to deblocking
   * - ``out_x``, ``out_y``, ``out_last``
     - out
     - 13, 13, 1
     - position of the group's left pixel, and the last group of its CU; qualified by ``out_valid``
   * - ``out_release``
     - out
     - 2
     - window release toggles, one per slot, not qualified by ``out_valid``
   * - ``axil_*``
     - 
     - 
     - AXI4-Lite slave on ``reg_clk``: 12-bit addresses, 32-bit data, all five channels
   * - ``ref_in``, ``ref_out``
     - in, out
     - 272, 272
     - reference-fetch bus, passed through with a latency of exactly two ``clk`` cycles
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - scan shift enable and sixteen chains; ``scan_out`` is low in the RTL

The ``se_`` and ``res_`` streams are independent. The core must not make a syntax element wait
for the acceptance of a residual beat, or the reverse, because the block may need either one first.

Syntax elements
---------------

Bits 63:60 of ``se_data`` give the element type. The remaining 60 bits are laid out as below.
Reserved bits are zero. Sizes are coded as ``log2(size) - 3``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - type
     - element
     - fields
   * - 0x1
     - CTU_START
     - 59:53 ``ctu_x``, 52:46 ``ctu_y``, 45 ``picture_start``, 44 ``reset_predictor``,
       43 ``restore_snapshot``, 42 ``save_snapshot``
   * - 0x2
     - PREDICTOR_PAIR
     - 29:0 first entry, 59:30 second entry
   * - 0xC
     - PREDICTOR_SINGLE
     - 29:0 entry
   * - 0x3
     - PALETTE_CU
     - 59:57 ``x8``, 56:54 ``y8``, 53:52 ``size``, 51 ``vertical``, 50 ``escape_present``,
       49:44 ``num_new``, 43:41 ``reuse_words``, 40:35 ``qp_y``, 34:29 ``qp_cb``, 28:23 ``qp_cr``
   * - 0x4
     - REUSE_FLAGS
     - 59:58 ``word``, 31:0 reuse flags of predictor entries 32 ``word`` to 32 ``word`` + 31
   * - 0x5
     - PALETTE_VALUES
     - 59:58 ``component``, 57:56 ``count`` - 1, value k in 14k+13:14k (k = 0 to 3). A value
       above 1023 is taken as 1023.
   * - 0x6
     - RUN
     - 59 ``copy_above``, 57:48 ``length`` - 1, 5:0 ``index``
   * - 0x7
     - ESCAPE_VALUES
     - 59:58 ``component``, 57:56 ``count`` - 1, quantized value k in 14k+13:14k (k = 0 to 3)
   * - 0x8
     - IBC_CU
     - 59:57 ``x8``, 56:54 ``y8``, 53:52 ``size``, 51 ``residual``, 49:48 ``num_pu`` - 1
   * - 0x9
     - PREDICTION_UNIT
     - 59:56 ``x4``, 55:52 ``y4``, 51:48 ``w4`` - 1, 47:44 ``h4`` - 1, 43 ``inter``,
       42:29 ``bv_x``, 28:15 ``bv_y`` (two's complement)
   * - 0xA
     - TRANSFORM_TREE
     - 59:58 ``quarter``, 20:0 tree of that quarter, 41:21 tree of the next quarter
   * - 0xB
     - EXTERNAL_CU
     - 59:57 ``x8``, 56:54 ``y8``, 53:52 ``size``

``x8`` and ``y8`` give a CU's position inside its CTU in units of 8 samples, and ``x4``, ``y4``,
``w4`` and ``h4`` give a prediction unit's offset and size inside its CU in units of 4 samples.

Order of elements
~~~~~~~~~~~~~~~~~

A CTU begins with CTU_START and is followed by one element group for each CU in decoding order,
including the CUs that the rest of the core reconstructs. The first CTU after a reset of the core
has ``picture_start`` set.

- After a CTU_START with ``reset_predictor``, PREDICTOR_PAIR and PREDICTOR_SINGLE elements
  append initializer entries to the emptied predictor list, in order.
- A palette CU is PALETTE_CU, then ``reuse_words`` REUSE_FLAGS elements with ``word`` 0, 1 and
  so on, then the new entries' values (all Y values, then all Cb values, then all Cr values, each
  component starting a new PALETTE_VALUES element), then the RUN elements that cover the CU in
  traverse scan, then the escape values (all Y values of the CU's escape positions in traverse
  scan order, then Cb, then Cr, each component starting a new ESCAPE_VALUES element).
- An IBC CU is IBC_CU, then ``num_pu`` PREDICTION_UNIT elements, then, when ``residual`` is set,
  its TRANSFORM_TREE elements: one for a CU of 32x32 or smaller, two for a 64x64 CU (quarters 0
  and 1, then 2 and 3).
- Any other CU is one EXTERNAL_CU element.

Palette CUs
~~~~~~~~~~~

A palette CU is 8x8, 16x16 or 32x32. Its palette has ``N`` entries: first the predictor entries
whose reuse flag is set, in predictor order, then the ``num_new`` new entries in signalled order.
``N`` is at most 63. An index below ``N`` selects a palette entry. When ``escape_present`` is
set, index ``N`` marks an escape position, whose three samples are signalled as escape values.

The CU's positions are visited in traverse scan. With ``vertical`` clear a scan line is a row,
even rows run left to right and odd rows right to left. With ``vertical`` set a scan line is a
column, even columns run top to bottom and odd columns bottom to top. A RUN element covers
``length`` positions from the current one. A copy-index run gives every position ``index``. A
copy-above run gives every position the index of the position at the same coordinate in the
previous scan line (the sample above, or to the left in vertical traverse).

An escape value ``v`` of component c is dequantized with ``qP`` = ``qp_y``, ``qp_cb`` or
``qp_cr`` and clipped to 10 bits:

``sample = min(1023, (((v * scale[qP % 6]) << (qP / 6)) + 32) >> 6)``, with
``scale = {40, 45, 51, 57, 64, 72}``.

At ``qP`` = 0 a value of 1636 gives 1023. After the CU the predictor list becomes the CU's
palette, entries 0 to ``N`` - 1, followed by the old predictor entries whose reuse flag was clear,
in order, cut at 128 entries.

A CU's map is complete when every position is covered and, with E escape positions, E values
of each component have been placed. A later CTU_START or CU element closes a map that is still
short. Runs and escape values that arrive after the map is complete are dropped, with ERROR.RUN or
ERROR.ESCAPE. A run that arrives once every position is covered, but before the map is complete,
is out of place and is dropped with ERROR.ELEMENT.

A palette CU with ``vertical`` clear leaves as groups in raster order (rows top to bottom, groups
left to right). A palette CU with ``vertical`` set leaves in 4x4 blocks: blocks in raster order,
and the four groups of each block from top to bottom. A 32x32 CU leaves in 1024 / ``LANES`` cycles
once its map and escapes are complete.

Predictor list and snapshot
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The predictor list holds up to 128 entries and is empty after a reset of the core. CTU_START
flags act at the start of the CTU in this order: ``reset_predictor`` empties the list, and
``restore_snapshot`` (only when CONFIG.WPP is set) replaces the list with the snapshot. With
``save_snapshot`` (only when CONFIG.WPP is set), the snapshot takes the list as it stands at the
end of that CTU, whether or not the CTU held a palette CU. A restore of a snapshot that was never
saved since the reset of the core gives an empty list.

IBC CUs
~~~~~~~

An IBC CU is 8x8 to 64x64 and has one to four prediction units, which must tile it. A prediction
unit with ``inter`` set is an inter PU. A prediction unit with ``inter`` clear is an IBC PU, whose
reference is its own rectangle moved by (``bv_x``, ``bv_y``).

The block classifies every prediction unit. An IBC PU is near when its whole reference lies in
rows ``64 ctu_y`` to ``64 ctu_y + 63`` of the current CTU, and columns from ``64 ctu_x - 64`` (or
``64 ctu_x`` when ``ctu_x`` = 0) to ``64 ctu_x + 63``. The left CTU's columns are in the window
only when the CTU before is the left neighbour (same ``ctu_y``, ``ctu_x`` one less). Otherwise a
near read of them is an illegal reference. Every other prediction unit is upstream: its prediction
is formed by the rest of the core and arrives already added to the residual on ``res_``, so the
block adds no window prediction to its groups. An IBC CU with no near PU is external: the block
takes no residual for it, and the core writes it back like an EXTERNAL_CU.

``residual`` must be set when the CU has coded residual or any upstream PU. The core then sends
one beat for every group of the CU, in residual order, with the prediction added for upstream
groups and zero for near groups without coded residual.

Residual order follows the transform tree. The CU, or each 32x32 quarter of a 64x64 CU in z-order,
is the root of a tree coded in 21 bits: bit 0 splits the root into four, bits 4:1 split those
four children in z-order, and bits 20:5 split the sixteen grandchildren in z-order. A split bit
under an unsplit node, or one that would make a unit smaller than 4x4, is ignored. The transform
units are visited in z-order, and the groups of each in raster order. An IBC CU without residual
uses the same order with every split bit clear.

For a group of a near PU the block reads the prediction from the window, adds the residual (zero
without residual) and clips each sample to 0 to 1023. For an upstream group it clips the residual
beat. Each residual beat carries sample k, component c (0 Y, 1 Cb, 2 Cr) in bits
48k+16c+15:48k+16c as a signed 16-bit value. An IBC CU's groups leave in residual order.

Window and release
------------------

The window holds the current CTU and the CTU before it in two slots. Each CTU_START takes the
slot that the previous CTU did not hold, and the first CTU after a reset of the core takes slot
0. A slot passes to a new CTU (a release) only when:

- every group of every CU of the slot's old CTU has been written into the window, whether by the
  block (palette and IBC CUs) or by write-back (external CUs), and no write-back beat for that
  slot's CTU is in the writer or on ``wb_`` in the cycle before; and
- every near read of the CUs of the CTU between them has been issued.

A beat on ``wb_`` counts as pending for either slot until the writer has checked its position in
the next cycle, so a release waits for a beat in the cycle before it, and while write-back beats
arrive in every cycle, a release waits until they pause. The core learns of a release only
through its toggle, so a beat in the cycle of the release, or in the cycle in which the toggle
first shows, was sent before the toggle could be seen and never belongs to the slot's new CTU: it
is checked against the other slot's owner alone. A later beat is checked against the new owners.

At a release ``out_release[slot]`` changes level, once, in the cycle after the release. The toggle
is a registered output, independent of ``out_valid`` and ``out_ready``, and both bits are 0 after
a reset of the core. Every CTU receives exactly one toggle, so the core counts toggles in CTU
order. The block writes a CTU's own groups only after its toggle, and the core must not write back
into a CTU before its toggle. A CTU at the position of the CTU before it gets its toggle only after
every group of that CTU is written. From the cycle after its toggle first shows, a beat at its
position belongs to it.

Write-back
~~~~~~~~~~

A write-back beat writes one group at (``wb_x`` with bits 1:0 ignored, ``wb_y``). Write-back is
never refused, and may arrive before or after the CU that it belongs to is announced. A beat for
a CTU that holds no slot when the beat is written into the window is a protocol error: it is
dropped, DROP_COUNT counts it and ERROR.WRITEBACK is set. The core may write a group more than
once, and the later write stays.

Near reads and hazards
~~~~~~~~~~~~~~~~~~~~~~

A near read waits until the groups that it reads have been written, if they belong to CUs that
come before the reading CU in decoding order. A read of a group that belongs to no earlier CU is
an illegal reference, even when write-back has already written it: the prediction of the whole
read is zero, the read does not wait, and ERROR.REFERENCE is set. The data that leaves the block
therefore depends on the decoding order only, never on the timing of write-back.

Output
------

Palette and IBC CUs leave in decoding order. Every group leaves once on ``out_``, with ``out_last``
on the last group of its CU, and is also written into the window. A malformed CU still leaves with
exactly its number of groups.

Resources shared by requests
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - resource
     - outcome
   * - window bank
     - One read or one write a cycle. Writes win over reads. Of two writes to one bank,
       write-back goes before a new group of the block, and a block group that has lost a
       conflict once goes before write-back. A group written twice keeps the later data.
   * - window writer
     - Write-back and the block's own groups are merged. Write-back is queued in eight entries,
       and the block stops issuing groups while the queue holds more than CONFIG.WB_STOP entries.
   * - escape and index-map buffers
     - Two of each, taken in turn by consecutive palette CUs. A buffer is written by the decoder
       only after the lanes have read the previous CU from it, so the order is free.
   * - prediction buffers
     - Two, taken in turn by consecutive prefetched IBC CUs. A buffer is filled only after the
       adder has read the previous CU from it, so the order is free.
   * - predictor list
     - Two macros used in turn: each palette CU reads one and writes the other, so a read and a
       write never meet on one word.
   * - WPP snapshot
     - A restore at a CTU start reads the snapshot before any save in that CTU writes it.

Registers
---------

The registers are on ``reg_clk``. Addresses not listed read zero and ignore writes, with SLVERR.
An address that is not a multiple of 4 is not listed. A write to a read-only register is ignored
with OKAY. Byte strobes apply to CONFIG and ERROR, and ``axil_awprot`` and ``axil_arprot`` are
ignored. The slave takes one write (address and data in either order, then the response) and one
read at a time. A read returns the contents of the register at the ``reg_clk`` edge after the edge
that takes its address.

.. list-table::
   :header-rows: 1
   :widths: 10 15 10 65

   * - offset
     - name
     - access
     - content
   * - 0x000
     - ID
     - RO
     - 0x42534301
   * - 0x004
     - CONFIG
     - RW
     - bit 0 PREFETCH (reset 1), bit 1 WPP (reset 1), bits 6:4 WB_STOP (reset 2; values above 4
       act as 4 and read back as written), other bits read 0
   * - 0x008
     - STATUS
     - RO
     - bit 0 core in reset, bit 1 busy (the block-vector engine holds a command or an IBC CU;
       palette groups in the lanes or the output FIFO are not counted), bits 3:2 slot owned
       (bit 2 + s is set once slot s has had an owner since the reset of the core), bits 5:4
       ``out_release``
   * - 0x00C
     - ERROR
     - RW1C
     - sticky error bits, listed below
   * - 0x010
     - CU_COUNT
     - RO
     - palette and IBC CUs that have left
   * - 0x014
     - GROUP_COUNT
     - RO
     - groups transferred on ``out_``
   * - 0x018
     - DROP_COUNT
     - RO
     - write-back beats dropped
   * - 0x01C
     - STALL_COUNT
     - RO
     - cycles in which a near read waited for a hazard

The core copies CONFIG into its own flops at each CTU_START with ``picture_start``, and uses its
reset values until the first such copy. The copy applies to the flags of that CTU_START. The
error bits, counters and STATUS are ``clk`` flops, read by the register domain. The counters are
32 bits and wrap, and are cleared only by a reset of the core. A one written to an ERROR bit clears
it in exactly one ``clk`` cycle. An error raised in the same cycle as its clear leaves the bit set.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - bit
     - name
     - cause and recovery
   * - 0
     - PALETTE
     - more than 63 palette entries: the first 63 are kept
   * - 1
     - RUN
     - a run past the end of the CU (cut at the end), a copy-above run that starts in the first
       scan line (taken whole as a copy-index run of index 0), runs that end before the CU (the rest
       takes index 0; escape values after them close the map and are placed as escape values), a
       run after the map is complete (ignored), or escape values with no runs before them (they
       close the map, which takes index 0, and set ESCAPE too)
   * - 2
     - INDEX
     - an index above ``N`` - 1 that is not an escape: taken as ``N`` - 1, and as a pixel of zero
       when ``N`` is 0
   * - 3
     - ESCAPE
     - fewer escape values than escape positions (the missing samples are 0), or more (ignored)
   * - 4
     - REUSE
     - a reuse flag beyond the predictor list, or an initializer entry beyond 128 (ignored)
   * - 5
     - ELEMENT
     - an element of a reserved type or out of its place (ignored), a palette CU of 64x64 (taken as
       32x32), PALETTE_VALUES of the wrong component (taken as the expected one), palette values,
       reuse words or a transform tree left out (missing values are 0), PUs left out (their area
       is uncovered), or more than four reuse words (the first four are kept). A transform tree that
       arrives before the last PU ends the PU list there.
   * - 6
     - REFERENCE
     - an illegal near reference (prediction zero)
   * - 7
     - WRITEBACK
     - a write-back beat for a CTU that holds no slot (dropped)
   * - 8
     - UNIT
     - prediction units that don't tile their CU (an uncovered group is predicted as zero, and of
       two PUs the later one wins), or an upstream PU in an IBC CU without ``residual`` (its groups
       are zero, or written back when the CU has no near PU)

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer of its own
clock. While a domain is in reset, and until the third rising edge of its clock after its reset
input rises, no port of that domain accepts a transfer. Write-back beats in those cycles are
ignored, with no count or error.

A reset of the core (``rst_n`` alone) empties the FIFOs, the window's slot state, the predictor
list and its snapshot, clears the error bits and counters and both ``out_release`` bits, and drops
every CU in flight. ``se_ready``, ``res_ready`` and ``out_valid`` are low as soon as ``rst_n`` is
low. The register interface keeps working, STATUS bit 0 reads 1, and the error bits and counters
read 0. After the reset the core expects a CTU_START with ``picture_start``.

A reset of the register domain (``reg_rst_n`` alone) returns CONFIG to its reset values and
drops the response of any transfer in flight on ``axil_``, whose ready and valid outputs are low.
It changes no error bit. An ERROR write that meets that reset clears its bits whole or is dropped
whole. The core keeps its copy of CONFIG and keeps decoding.

Neither reset affects the reference-fetch pass-through, whose two stages have no reset.
