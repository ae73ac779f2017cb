Bandolier-SCC timing ECO for the 1.06 GHz bin
=============================================

The faster bin of the product runs ``clk`` at 0.943 ns and ``reg_clk`` at 1.886 ns. Its clock plan
was approved after netlist freeze, so the block reaches it by timing ECO rounds on the routed
database of the 1.02 GHz base, and both databases are delivered. The ECO is the flow variant
``fast``. ``make fast`` builds it from the base's final database and the committed scripts, and
``signoff/bandolier_scc_fast.toml`` judges it with the same locked limits as the base.

The RTL, the macros, the pins and the power grid are frozen. A round may size cells, swap their
threshold flavour, insert buffers and move cells, on at most 8% of the base's instances. No flop is
added, removed, retimed or renamed, so every register keeps its RTL name and the equivalence checks
stay combinational. The ECO has no RTL or testbench patch, so the ``eco`` folder holds none.

Clocks and constraints
----------------------

The faster bin keeps the uncertainty, the on-chip variation and the port budgets of the base, each
budget as the same share of the new period. Scan shift keeps its 10 ns clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - item
     - 1.02 GHz base
     - 1.06 GHz bin
     - share
   * - ``clk`` period
     - 980 ps
     - 943 ps
     -
   * - ``reg_clk`` period
     - 1,960 ps
     - 1,886 ps
     -
   * - ``se_*``, ``res_*``
     - 392 ps
     - 377.2 ps
     - 40% of ``clk``
   * - ``wb_*``
     - 441 ps
     - 424.4 ps
     - 45% of ``clk``
   * - ``out_*``
     - 490 ps
     - 471.5 ps
     - 50% of ``clk``
   * - ``ref_in``, ``ref_out``
     - 539 ps
     - 518.7 ps
     - 55% of ``clk``
   * - ``axil_*``
     - 784 ps
     - 754.4 ps
     - 40% of ``reg_clk``

``constraints/func_fast.sdc`` is the functional mode at the faster bin and
``constraints/flow_fast.sdc`` the ECO's own constraints, which leave ``scan_en`` free as the base's
flow constraints do. Both set the two periods and then read the clock and port scripts that the
base's constraints read, so every other constraint is the base's.

Inputs
------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - input
     - use
   * - base ``6_final.odb`` (variant ``base``)
     - start of round 1, and the reference of the change count and of ``[frozen]``
   * - base ``1_2_yosys.v``
     - the netlist that the final netlist is proved against (``equiv``)
   * - ``constraints/flow_fast.sdc``
     - timing of every round
   * - ``flow/fast_extract.tcl``, ``flow/fast_eco.tcl``
     - extraction and the round
   * - ``designs/bandolier_scc_fast.json``
     - ``design.json`` with the faster bin's clocks, so that the testbench and the power run
       clock ``clk`` at 0.943 ns

ECO round
---------

Round 1 starts from the base's final database, and round N from the database of round N - 1.
``make fast`` runs two rounds (``FAST_ROUNDS``, default 2), since fast-r12's single round lost its
setup margin in the detailed route of some 17,000 nets (+25.2 ps before it, -20.2 ps after), and a
second round with fewer changes reroutes fewer nets. Each round has two sessions.

The first session (``flow/fast_extract.tcl``) reads the start database and writes its parasitics
(``fast_roundN.spef``). Extraction runs apart because the detailed router reads the wires as open
(DRT-0206) after an extraction in its own session.

The second session (``flow/fast_eco.tcl``) does the following:

#. It reads the start database with ``constraints/flow_fast.sdc`` at both corners, removes the
   fill and decap cells, and reads the SPEF for the slow and the fast corner. Nets that the round
   changes are estimated from their placement. Estimates from the global route failed on the base
   of r12 (RSZ-0074 in the first repair), because the base's repair after routing legalizes cells
   after their nets' last global route, so that the routes kept in the database miss pins; a fresh
   global route before the repairs gave the same error.
#. It repairs slew and capacitance (``repair_design``).
#. It repairs setup by threshold swaps and sizing alone (``repair_timing -setup -sequence
   vt_swap,sizeup``), where a path is short by a little.
#. It repairs the setup that remains with buffering too, where a long wire or a weak driver is the
   cause.
#. It repairs hold, with buffers on at most 2% of the instances.
#. Every repair runs inside an incremental global route. After each, only new and changed cells
   are legalized, with the unchanged ones locked, and the change count against the base is
   checked. The round stops with an error when it passes 8%.
#. Port registers of ``clk`` that arrive more than 38 ps after the mean of all of its registers
   (late arrivals at SS, with the late derate) get the late branch of the clock tree above them
   sped up (``flow/clock_patch.tcl``, shared with the base's step ahead of its second round after
   routing): each driver on such a register's path, from its leaf upwards while at least 80% of
   the registers below it arrive more than 23 ps after the mean and no port register below it
   arrives less than 20 ps after mean - 38 ps, takes the SL flavour of its size. The port skew
   limit is 5% of the period, 47.15 ps, where fast-r12 read 50.5 ps on r12's tree. A threshold
   swap keeps the footprint, pins and obstructions of the cell in the kit's abstract views, so it
   needs no legalization and its nets keep their routes; on a base whose branches were swapped
   already the step finds little to do.
#. Hold that the repair leaves (RSZ-0064) gets a buffer ahead of each endpoint under 3 ps of
   slack whose setup has 40 ps to spare, in up to eight passes, as in the base's repair after
   routing; the change count is checked again.
#. It destroys the wires of every net whose pins changed or moved (a threshold swap alone does
   not count, for the reason above), and those of the cells that
   stand within a micron of a changed cell, four rows up and down, whose pins the router may
   otherwise find without an access point (DRT-1231, met in the base's repair after routing with
   narrower neighbourhoods), and those around each pin that the router found without access point
   in earlier patches of this block (``flow/access_pins.txt``). It writes the constraints out flat
   (``fast_roundN.sdc``) and runs the detailed router once, and stops with an error if a net is
   left unrouted or any violation remains. Where the router stops with DRT-1231 (round 1's first
   try on r12's base did so on ``u_builder.count_flags[24]_reg/SI`` in its third iteration), the
   session writes the database as it stood before the route (``flow/patch_route.tcl``), and make
   starts a new session (``flow/route_retry.tcl``) that reroutes that pin's neighbourhood too and
   routes again, up to three times; a second start of the router in the same session kept 44,328
   violations unworked in r12's base. The base's repair after routing routes and retries the same
   way.
#. It writes ``fast_roundN.odb``.

Slew and capacitance are repaired to 70% of their limits and setup to a margin of 25 ps in round 1
and 15 ps in later rounds, since rerouted nets come out longer after detailed routing than their
global route. The procedures that
patch a routed database (net signatures, legalization of changed cells, the hold leftovers, the
wires to destroy and the detailed route with its restarts) are shared with the base's repair after
routing in ``flow/route_patch.tcl``. Pin swaps, gate cloning and buffer removal are switched off in
every repair, because they are not among the changes that the ECO allows. The last round's database then takes the stock steps of the
flow in the variant ``fast``: fill cells, ``6_final.odb``, the final report and the GDS.

What is frozen
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - held by
   * - RTL and testbench
     - the RTL freeze; the ECO reads no source
   * - logic
     - ``[frozen]`` ``logic``: besides sizes, threshold flavours and buffers, only inverter pairs,
       cloned gates and swaps of like pins may differ, and every register keeps its name
   * - ports, pins, pin order
     - ``[frozen]`` ``ports``, ``pins`` and ``pin_order``
   * - outline
     - ``[frozen]`` ``outline``
   * - power grid on V7, M8, V8 and M9
     - ``[frozen]`` ``layers``, since no signal is routed there
   * - power grid on M1 to M6 and V1 to V6
     - ``scripts/grid_frozen.tcl`` (``make fast``), which compares every wire and via of the
       supply nets with the base's, because those layers carry signal routes that the ECO may
       change
   * - macros
     - placed FIRM, so that legalization moves none; the change count would list one that moved

Change count
------------

``scripts/eco_count.tcl`` compares the ``fast`` final database with the base's, instance by
instance name, and prints the count of each kind of change and their share of the base's
instances. ``make fast`` fails when the share is above 8%.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - change
     - counted when
   * - added
     - the name is not in the base
   * - removed
     - a name of the base is missing
   * - threshold swapped
     - the master differs only in its flavour (``_L``, ``_R``, ``_SL``)
   * - resized
     - the master is another cell
   * - moved
     - the master is the same, but the place or the orientation differs

Fill and decap cells (LEF class CORE SPACER) and taps (CORE WELLTAP) are not instances of the
design for the share, because the flow removes and places them again around every change. Tie
cells and macros count. Each instance counts once, so a resized cell that also moved is counted as
resized, while the figures of the ``frozen`` check (``cells_resized``, ``cells_moved``) count it
under both. Each round checks the same share against the base before its detailed route.

In the trial round fast-t1 on r08's final database, the round changed 1,818 instances (1.66%)
before its detailed route, 1,649 of them added buffers and delay cells. Round 1 of fast-r12 on
r12's base, the first routed one, changed 427 instances (0.39%): 230 added, 97 resized and 100
threshold swapped, none moved or removed; the supply wiring stayed unchanged on every layer. Round 1
of fast-r13 on r13's base changed 219 instances (0.20%): 67 added, 40 resized and 112 threshold
swapped, none moved or removed, with the supply wiring unchanged; it reached setup -2.6 ps at
sign-off with one round. fast-r14 ran the flow's two rounds on r14's base and changed 248
instances (0.22%): 83 added, 38 resized and 127 threshold swapped, none moved or removed, with
the supply wiring unchanged.

Results
-------

Round 1 on r12's base (``runs/fast_r12_round1.rst``) routed to zero violations. Its sign-off run
passes 27 checks, ``frozen``, ``equiv``, ``rtl`` and electrical among them, and misses setup by
20.2 ps at SS on 13 endpoints, hold by 0.14 ps at FF on the base's own SRAM address input, and
the port skew limit (5% of 0.943 ns, 47.15 ps) by 3.3 ps on the base's late output registers. The
round met +25.2 ps of setup at its estimate; the detailed route of the changed nets and their
neighbourhoods took 45 ps of it. A second round has not been run on r12's base.

The two rounds on r14's base (``runs/fast_r14.rst``) routed to zero violations without a stop on
DRT-1231, and their sign-off run gives SIGNOFF PASS with 29 checks passing: setup +6.0 ps at SS,
hold +9.5 ps at FF, clk port skew 39.5 ps at SS against 47.15, clock slew 54.5 ps at TT, IR drop
2.16% and 1.76%, and ``frozen``, ``equiv`` and ``rtl`` pass. Round 1 read +25.0 ps before its
detailed route and -8.7 ps after it; round 2 repaired that at round 1's extraction, rerouted
1,486 nets, and lost 10.3 ps of its +16.3 ps in the route.

The two rounds on r17's base, the base of RTL 71eafd9 (``runs/fast_r17.rst``), routed to zero
violations without a stop on DRT-1231 and changed 430 instances (0.39%: 210 added, 49 resized and
171 threshold swapped, none moved or removed), with the supply wiring unchanged. Their sign-off
run gives SIGNOFF PASS with 29 checks passing: setup +3.9 ps at SS, hold +5.7 ps at FF, clk port
skew 42.9 ps at SS against 47.15, clock slew 58.5 ps at TT, IR drop 2.40% and 1.76%. Round 1 read
+25.3 ps before its detailed route and -29.0 ps after it; round 2 read +15.5 ps before its route.

The two rounds on r18's base, r17's layout with the RTL ECO of fe3cc70 (``runs/fast_r18.rst``),
routed to zero violations; round 1 stopped once on DRT-1231 at a register beside the RTL ECO's
cells and routed clean in the retry. They changed 434 instances (0.39%: 211 added, 50 resized and
173 threshold swapped, none moved or removed), with the supply wiring unchanged. Their sign-off
run gives SIGNOFF PASS with 29 checks passing: setup +1.2 ps at SS, on a path into a window
macro's write data, hold +6.0 ps at FF, clk port skew 43.4 ps at SS against 47.15, clock slew
57.9 ps at TT, IR drop 2.40% and 1.76%. Round 1 read +25.3 ps before its detailed route and
-28.2 ps after it; round 2 read +15.3 ps before its route.

``make eco-checks-selftest`` runs the count and the grid comparison on a small database and on
copies of it: an unchanged copy passes, and copies with 9% of the instances swapped, resized and
moved, or replaced, fail, as does a grid with one strap added.

Equivalence
-----------

The final netlist of ``fast`` is proved against the reference netlist (``equiv``), which the flow
synthesizes from the RTL as it stands, and against the RTL (``rtl``). The base's final netlist is
proved against the same two, since the base takes its last RTL repair by an RTL ECO on its routed
database (``eco/``), whose four new flops carry the names that synthesis gives them in the
reference netlist. Both comparisons pair registers by name and compare the logic
between them, which follows the advice of Practical Considerations in Formal Equivalence Checking
of PowerPC Microprocessors (section 3.2, Dealing With Sequential Designs, and section 4, Practical
Formal Verification Methodology): the equivalence check is used on combinational logic, and
register correspondence comes from labels that both views share, since a wrong manual
correspondence can mask a real difference (section 3.1, Label Correspondence). The ECO keeps that
correspondence by adding, removing and renaming no flop, and the change count and ``[frozen]``
``logic`` hold it to that.

The same paper (section 3.3, Constraint Handling) shows how a wrong constraint masks a bug, and
its section 4 keeps every constraint in an audited file. Each constraint of the comparison is
listed here and in the configuration with its reason. They are the base's, and the ECO adds none.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - constraint
     - entry
     - reason
   * - scan held off
     - ``[[inserted]]`` ``hold = { scan_en = 0 }``
     - scan flops are swapped in after floorplan and the chains stitched after global placement,
       so only the layout has the shift path, and functional mode is the one that the RTL
       describes. ``scan_en`` = 0 is also the functional mode's case analysis in the SDC
   * - inserted ports
     - ``[[inserted]]`` ``ports = ["scan_in*", "scan_out*"]``, stage ``layout``
     - the RTL declares the scan ports, reads none of the inputs and ties ``scan_out`` low, while
       the layout drives ``scan_out`` from the chains, so those outputs are not compared. The shift
       path is tested by the scan shift simulation through every chain
   * - registers that synthesis removed
     - ``[[retimed]]``, 32 bits of ``u_engine.buffer_count`` and of the unit check's
       ``b_bottom``, ``b_right`` and ``c_ref_*``
     - synthesis ties the bits that every load sets to one value to that value, and drops the
       reference sums' low six bits and sign bits, which no comparison reads. Only ``rtl`` reads
       this entry, since both netlists lack the bits, and what they feed rests on random cycles
   * - registers that synthesis recoded
     - none
     - synthesis maps register arrays to flops one word at a time and keeps the RTL's names, and
       the checks pair renamed, merged and recoded registers themselves
   * - case analysis
     - ``scan_en`` only
     - no other input is held in the comparison

On the base, ``equiv`` passes with these constraints, and ``rtl`` passes with 85 of 68,626 compare
points resting on 20,000 random cycles (run r07). The ECO changes neither side of that comparison
other than by sizing and buffering, so the same points are expected to be left.

Choosing the database
---------------------

Both databases have the same logic, pins, outline and power grid, so either fits the chip's
floorplan and power plan unchanged. The base (``make finish``) is judged by
``signoff/bandolier_scc.toml`` at 1.02 GHz, and ``fast`` (``make fast``) by
``signoff/bandolier_scc_fast.toml`` at 1.06 GHz. Parts of the faster bin take ``fast``. Parts of
the base bin take the base, or ``fast`` once it has also passed the base's configuration
(``signoff run signoff/bandolier_scc.toml -D variant=fast``). That run would make one database
serve both bins, and has not been made.

Hand-off views
--------------

``make views`` writes the views of each database to ``build/flow/views/base`` and
``build/flow/views/fast``: the GDS, the abstract LEF, the Liberty of the slow and of the fast
corner, each from a session with that corner alone (``flow/views.tcl``), the final netlist, the
SPEF, and the SDC of each mode. The Liberty is written from the functional mode's SDC without its
``set_driving_cell``, because ``write_timing_model`` would count the driving cell into every arc
from an input, the clock port's included, and so report hold at the top better than flat timing
does. The kit has one set of extraction rules, so the slow and the fast SPEF are the same
extraction under two names. Each SDC is written out flat from a session of its own on the final
database, with the clock tree's reference pins in place, and reads no other file.
