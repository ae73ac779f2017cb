Bandolier-SCC integration notes
===============================

Bandolier-SCC sits in each decode core between the entropy decoder, the inverse transform, the
core's reconstruction and the deblocking filter. These notes list what the core and the chip must
provide. Ports, elements and registers are specified in the Bandolier-SCC interface.

Clocks
------

``clk`` and ``reg_clk`` come from the core's clock generator. ``reg_clk`` must have exactly twice
the period of ``clk`` and rising edges aligned with it, because paths between the two are timed
as synchronous and carry no synchronizer. The SDC declares both clocks at their ports. At the 1.06
GHz bin ``clk`` is 0.943 ns and ``reg_clk`` 1.886 ns.

.. list-table:: Port budgets in the functional mode
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - edge
     - delay outside the block
   * - ``se_*``, ``res_*``
     - west
     - 40% of ``clk``
   * - ``wb_*``
     - west
     - 45% of ``clk``
   * - ``out_*``
     - east
     - 50% of ``clk``
   * - ``ref_in``
     - north
     - 55% of ``clk``
   * - ``ref_out``
     - south
     - 55% of ``clk``
   * - ``axil_*``
     - west
     - 40% of ``reg_clk``

Port delays count from the mean clock arrival at the block's registers, so the core's clock tree
must reach the block's clock pins balanced with its own registers at the interfaces.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous and active low, and each is synchronized inside the
block. They may be asserted and released independently. A reset of the core drops every CU in
flight, so the entropy decoder must restart at a CTU_START with ``picture_start`` after it. A reset
of the register domain returns CONFIG to its reset values but does not disturb decoding, because
the core copies CONFIG at each picture start.

Window release protocol
-----------------------

The core must count the toggles of ``out_release``. The n-th toggle (counting both bits, in order)
releases the n-th CTU since the last reset of the core, and the core may write back groups of that
CTU from the cycle after it sees the toggle. A beat for a CTU that has no slot is dropped and
flagged. The block waits for the write-back of every external CU of a CTU before it gives that
CTU's slot to the CTU after next, or the other slot to a next CTU at the same position, so
write-back must not depend on ``out_ready`` or on further syntax elements being taken.

Write-back has no ready. The block stops issuing its own groups while its eight-entry write-back
queue holds more than CONFIG.WB_STOP entries, which leaves room for beats that arrive meanwhile.
The core may send one beat every cycle.

Reference-fetch pass-through
----------------------------

``ref_in`` reaches ``ref_out`` after exactly two ``clk`` cycles. The two flop stages have no reset.
The bus enters on the north edge and leaves on the south edge in the same column, so the
neighbouring blocks must place their ends of the bus above and below the block's east corridor.

Power
-----

The block has one supply, VDD and VSS, fed from bumps above it through an M8 and M9 mesh. The
IR-drop figure of the block counts only the drop inside it, so the chip's share of the 3% limit
must leave room for it. The static drop inside the block is about 2.1% on VDD and 1.7% on VSS at
the workload's activity (run r14, whole sign-off run), so the package, bumps and the chip's grid
above M9 may take at most about 0.9% of the supply on VDD and 1.3% on VSS at the block's bumps.
The grid was sized on 125 mW; the block draws 145.1 mW at 1.02 GHz (run r14) and 148.4 mW at 1.06
GHz (run fast-r14) on that workload, with 2.16% and 1.76% of drop in the faster bin.

The block's IR-drop analysis assumes each rail's bumps on a 50 um square grid centred on the die,
VDD 12.5 um below and left of the centre and VSS 12.5 um above and right of it, each a 16 um pad
over the M9 straps. ``make bumps`` writes the source points from the grid, and must be run again
with the chip's bump map once it is known.

Scan
----

``scan_en`` selects scan shift for all sixteen chains at 10 ns. ``scan_in[15:0]`` enter on the
west edge and ``scan_out[15:0]`` leave on the east edge. The chains invert at every flop, because
ASAP7's scan flop has only an inverted output, so a pattern must allow for the parity of each
chain's length.

``bandolier_scc_shift.sdc`` leaves ``scan_en`` free with an input budget of 40% of the 10 ns
clock, so sign-off times its paths to the scan flops' SE pins and to the clock gates' test enables
in the shift mode for both databases.

Figures that rest on the SRAM macros' views
-------------------------------------------

The sixteen SRAMs are the kit's example macros, with abstract LEF, a single Liberty view and no
layout beyond their pins and obstructions. Every figure that they enter is therefore an estimate:
the clock-to-output and setup and hold times of their pins (the Liberty gives one view, which the
flow reads at both corners), their power (a fixed figure from the Liberty, no activity), their
IR-drop contribution, and the DRC and LVS of the area under them, which the merged GDS holds as
abstracts. The timing models of the block carry the same estimates into the chip's timing.

Databases and views
-------------------

The block is delivered as two databases with the same logic, pins, outline and power grid: the base
for 1.02 GHz, and ``fast``, a timing ECO of the base for the 1.06 GHz bin, which is described in
Bandolier-SCC timing ECO for the 1.06 GHz bin. Either fits the same place in the core: parts of
the 1.06 GHz bin take ``fast``, parts of the 1.02 GHz bin take the base. ``make views`` writes the
hand-off set of each to ``build/flow/views/base`` and ``build/flow/views/fast``. The README states
which checks each database passed and which stay open.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - content
   * - ``bandolier_scc.gds``
     - layout, macros merged
   * - ``bandolier_scc.lef``
     - abstract with pins and obstructions
   * - ``bandolier_scc_slow.lib``, ``bandolier_scc_fast.lib``
     - timing model for setup (max) at SS and at FF, fitted to flat timing (see below)
   * - ``bandolier_scc_slow_min.lib``, ``bandolier_scc_fast_min.lib``
     - timing model for hold (min) at SS and at FF, fitted to flat timing
   * - ``bandolier_scc.v``
     - final netlist, without fill, decap and tap cells
   * - ``bandolier_scc_slow.spef``, ``bandolier_scc_fast.spef``
     - parasitics of the final layout. ASAP7 has one set of extraction rules, so both files hold
       the same extraction
   * - ``bandolier_scc_func.sdc``, ``bandolier_scc_shift.sdc``
     - constraints of each mode at that database's clocks, written out flat, so that they read no
       other file. Port delays refer to register clock pins inside the block
       (``-reference_pin``), as the port budgets count from the mean clock arrival there

Timing models
-------------

Each corner has a pair of models, to be read together: the max model for setup and the min
model for hold (``read_liberty -max`` and ``read_liberty -min`` in OpenSTA). Read alone, the max
model is optimistic for hold at the outputs.

The models start from ``write_timing_model`` on the final database and its SPEF, with that corner
alone loaded and the functional mode's constraints without their driving cells, so that no arc
counts an outside driver. That command leaves the constraints' 5% derates out of every arc and
gives each output one clock-to-output arc, the latest path's. At the top the chip's derates then
scale the clock-to-output arcs as they scale flat paths, but not the setup and hold arcs, which
hold the block's clock latency and the logic behind each input, and an output's early path is
taken from its late arc. On the base database of run r15 this left the inputs' setup and hold
slacks 21 to 42 ps optimistic at SS and 13 to 22 ps at FF, and the outputs' hold slacks 22 to 162
ps optimistic at SS and 12 to 101 ps at FF.

``make views`` therefore fits the models to flat timing. It takes every port's worst setup and
hold slack, for a rising and a falling edge, once on the flat database and once on a top that
holds the block as the model's cell, both under the functional mode's constraints with the port
delays counted from the clock ports. It then shifts that pin's setup or hold constraint of that
edge, or its clock-to-output delay (later in the max model, earlier in the min model), by the
difference, twice, because the top's derates scale the first shift. The pair is then compared
with flat timing port by port, and ``make views`` fails if any slack differs by more than 2 ps.
On r15's base the pair matched all 4,844 compared slacks within 0.41 ps at
SS and within 0.25 ps at FF.

The fit holds at the conditions it was measured at: no driving cell at the inputs and the
constraints' 4 fF at the outputs. The shifts are constant over the tables, so other slews and
loads follow the shape of the arcs as written. ``rst_n`` and ``reg_rst_n`` are left out. Their
bound is a 500 ps maximum delay without clock latency, which no setup arc can carry, and their
arcs are the synchronizers' own as written. The models are written in the functional mode, with
``scan_en`` held low, so ``scan_en`` has no arcs, and chip-level timing reads its paths from the
flat netlist with ``bandolier_scc_shift.sdc``.
