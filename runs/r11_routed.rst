r11: the lanes and the palette held in zone L during global placement
====================================================================

RTL at ef96756, synthesis as in r10 (``synth -nofsm``). The record is written while the run goes
on; each section names what had been read when it was written. Figures come from
``build/flow/logs/*.log``, the global router's congestion report and short scripts over the
databases, run by hand in an OpenROAD session (their results are quoted, the scripts are not
part of the flow).

Cause taken up from r10
-----------------------

r10's global route overflowed 430 times over and below the lower escape SRAM, where
``u_builder`` and ``u_lanes`` straddled the escape column. A count over the floorplan database
shows why the placer pulls them together: 1,891 nets join ``u_builder`` and ``u_lanes``, more than
any other pair of units (next: ``u_engine`` and ``u_window``, 992). Each of them runs from an
inverter on the QN output of one palette entry flop (``u_builder.u_palette.entry[i][j]``) to one
copy flop in the lanes (``u_lanes.palette_q[k]``). The plan's zone table puts the palette flops
with the lanes in zone L, while the zone script counted all of ``u_builder`` in zone F, west of
the macro columns, and nothing held either unit in its zone.

Change (``flow/zones.tcl``, ``flow/place_setup.tcl``, ``flow/place.tcl``):

- the palette cluster (the entry flops, their combinational fan-out cone inside ``u_builder`` up
  to the next register, and the cells that feed only the cluster) counts its share of
  ``u_builder``'s synthesized area in zone L, which widens zone L and moves the list and escape
  columns west;
- global placement runs with an exclusive fence over zone L and the escape column's pin face
  (from the escape column to the even window banks) holding ``u_lanes``, the palette cluster and
  the fan-out tree buffers whose loads all lie inside;
- the fence is removed after global placement, so that the resizer's, the tree's and the
  repairs' buffers need no group.

First placement (r11a)
----------------------

The first cluster held the entry flops, the inverters on their outputs and the cells that feed
only them (4,033 cells), and the fence covered zone L only:

.. code-block:: text

   [INFO FLW-0930] fence lanes: 23447 cells, 3830.8 um2 in 7065.1 um2 (54%)
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density 0.7200.
   [INFO FLW-0933] after global placement 18915 of 18915 lanes cells lie in zone L
   [INFO FLW-0973] port registers: 1505, mean clock arrival 520.0 ps, 4 early groups buffered
   worst slack min 10.00                  (after the tree: hold margin reached)

   Layer   Usage    Overflow
   M2      37.28%    14
   M4      29.25%    53
   M5      35.83%    26
   M6      26.54%   135
   M7      17.12%    20
   Total   31.71%   249         (r10: 430, r09: 100)

   worst slack max -73.99 before repair, hold -8.68 at global route

116 of the 205 overflow in the congestion report lay at x = 110 to 120 um, y = 60 to 120 um, on
the west edge of the even window banks, where only M6 runs east-west over the macros. The cells
behind it had been pushed out of the fence to the nearest free rows: the builder's own
multiplexers that read the palette entries were not in the cluster (``u_builder.cell_4294`` at
x = 135.0 um reads entries at x = 99 um), and 1,256 buffers of the timing-driven placer's last
repair, which join no group, stood in the even window channel (558) and on the escape column's
face (698), among 2,292 builder and 1,047 buffer cells of the lanes' nets.

A trial with the zone change but without the fence placed 8,079 of the 18,915 lanes cells in
zone L after global placement; it stopped at detailed placement on the padding check below and
was not carried on.

Second placement (r11b, the run carried on)
-------------------------------------------

- The cluster holds the whole fan-out cone of the entry flops inside ``u_builder``: 6,405 cells,
  975 um2 of synthesized area counted in zone L (zones F from 2.16 um, P from 53.02 um, L from
  75.08 um to the even window banks at 111.37 um).
- The fence takes in the escape column's pin face.
- ``GPL_KEEP_OVERFLOW = 0``: the timing-driven placer's buffers are dropped, and the resizer
  after global placement buffers the nets again (7,568 buffers in 2,866 nets).
- ``ENABLE_DPO = 0``: the placement optimizer after legalization left two pass-through stage
  registers without their padding, and the placement check stopped the stage (DPL-0011 on
  ``u_passthrough.stage_one[12]_reg`` and ``[19]_reg``; the trial without the fence stopped the
  same way).

.. code-block:: text

   [INFO FLW-0930] fence lanes: 25607 cells, 4084.5 um2 in 8936.4 um2 (46%)
   Automatically adjusting to uniform density 0.6200.
   [INFO FLW-0933] after global placement 18915 of 18915 lanes cells lie in zone L
   [INFO FLW-0972] reg_clk root delayed by 291.3 ps, mean arrivals clk 467.5, reg_clk 471.7 ps
   [INFO FLW-0973] port registers: 1505, mean clock arrival 507.6 ps, 10 early groups buffered
   worst slack min -2.53                  (after the tree; margin 10 ps not reached)

   Layer   Usage    Overflow
   M4      29.36%    17
   M5      33.94%    55
   M6      22.62%    11
   M7      13.55%    12
   Total   30.06%    95          (r11a: 249, r10: 430, r09: 100)

   [INFO GRT-0018] Total wirelength: 1605434 um      (r11a: 1681658 um)
   worst slack max -92.92 before repair, +3.49 after; hold -8.44 at global route

The first congestion report lists 19 of its overflow at x = 60 to 70 um, y = 60 to 100 um (the
list and escape columns' lower macros) and one elsewhere. With the overflow at r09's level and
setup met at global route, detailed routing started at 18:56 from this database.

Stage times (15 cores; the flow's fixed thread counts): synthesis 138 s, floorplan 69 s, global
placement 355 s, detailed placement 277 s, clock tree 364 s, global route 300 s.

Detailed route
--------------

Violations after each iteration (``detail_route.log``); the router reached zero after eleven
iterations in 2,970 s, with about 45 GB in use at 14 threads:

.. code-block:: text

   38935 8452 7129 480 95 76 43 43 2 1 1 0

Repair after routing, first tries
---------------------------------

At the extraction of the detailed router's database (``5_2_drt.spef``), before any repair:
setup -54.36 ps (TNS -0.775 ns), hold -11.82 ps, one pin over the slew limit in the report
(``scan_out_buffer_11/A``, 431.8 ps against 250 ps).

- First try: the clock leaf drivers were sized up (three passes: 3, 3 and 2 drivers), and the
  first repair then stopped with EST-0104 (inconsistent parasitics state). A trial session on
  the same database repaired slew without the resizing and failed the same way with it, also
  with the resizing inside an incremental global route and the extraction read again. The
  resizing now runs after the repairs (24e008d).
- Second try: the repairs ran (slew and capacitance: 846 and 2 violations, 1,063 buffers in 654
  nets and 405 cells resized; then hold and setup), leaving setup +15.6 ps and hold -15.15 ps
  at the estimate; 9 hold endpoints got a buffer of their own, and the clock passes resized 3, 3
  and 2 drivers again. 1,612 instances were added and 4,048 nets sent back to the router, which
  stopped in its first iteration with DRT-1231 (no access point on
  ``u_lanes.palette_q[59]_reg/SI``). The nets of every instance within a micron of a new, moved
  or resized one are now routed again too, and a pin without access point gets its instance's
  nets rerouted and the router started again, up to four times (6aa4ae3).

Repair after routing, the round that stands
-------------------------------------------

Third try (6aa4ae3): the repairs as in the second try (hold: 628 endpoints, 382 hold buffers,
RSZ-0064 left some; setup: 145 endpoints, 16 buffers, 144 cells resized, 134 of them by
threshold voltage), 9 hold endpoints buffered, clock passes 3, 3 and 2 drivers. 2,165 new,
moved or resized instances; with their neighbours' nets 4,048 + 47,057 nets went back to the
router, which reached zero in nine iterations and 50 minutes:

.. code-block:: text

   61108 6835 4207 391 89 11 8 8 0
   [INFO FLW-0976] repair after routing: 0 routing violations left

At the extraction of this round's routes (read from the second round's log, before its first
repair), against -54.36 ps and -11.82 ps before the round:

.. code-block:: text

   worst slack max -6.09       (TNS -0.0104 ns)
   worst slack min -17.53
   max slew: scan_out_buffer_8/A 274.04 ps against 250 ps

The second round stopped in its first repair with RSZ-0074 (the global route of a net that the
first round's router had rerouted reached 10 of its 11 pins), and a second round's detailed
route would have taken about as long as the first's. The flow now runs one round
(``flow/flow.mk``); this run's ``5_2_route.odb`` is the first round's result, copied under the
stage's name, which is what the one-round rule writes. The header of ``flow/post_route.tcl``
still described two rounds while this run used it, and was corrected after the sign-off run.

Sign-off
--------

``make signoff`` (flow at 6c8e77e, the one-round rule with the first round's database as
described above), whole run of ``signoff/bandolier_scc.toml`` on r11's GDS at ``-j 4``
(2,940 s):

.. code-block:: text

   SIGNOFF FAIL bandolier_scc (not signed off): 25 passed; failed: record; open: slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

   fail setup/func/SS: -0.006086 ns, u_builder.state[0]_reg/QN to u_builder.cell_11580/ENA;
        3 of 46080 endpoints miss, by 0.01039 ns in all
   fail hold/func/FF: -0.017533 ns, u_writer.own_write_word[0]_reg/QN to
        u_window.g_bank[5].u_sram.u_macro/addr_in[0]; 4 of 46080 endpoints miss, by 0.03512 ns
   fail slew/func/SS: 2 pins over; worst scan_out_buffer_8/A 0.274 ns, wire20530/A 0.2511 ns
   fail port_skew/func/SS/clk: 0.077646 ns, u_registers.stall_count_q[4]_reg/CLK at 0.5628,
        mean 0.4852; 11 of 1514 port registers over (TT: 59.7 ps and FF: 49.7 ps, that
        register alone)
   fail slew/func/TT: 61.794 ps, u_builder.value_hits[2]_reg/CLK; 4 of 21997 pins over
   fail cell_area_um2: 17934, recorded as 17426 (within 349)
   fail setup_slack_ns: -0.006086, recorded as -0.051755 (within 0.0196)
   fail wire_length_um: 1.377e+06, recorded as 1.5524e+06 (within 3.1e+04)

The shift mode reads the same misses. ``record`` compares the run's figures with
``runs/signoff.csv``, which still held r09's: setup and wire length moved because the run is
better, and cell area grew by 2.9%. The same run with ``--record`` (``-j 8``, about 42 minutes) then
renewed the file with the same figures and gave SIGNOFF OPEN (25 passed; open: slack, clocks,
electrical). Everything else passes: LVS, DRC (the kit's rules on 128 of the die's 638
windows), routing, IR drop (2.09% on VDD, 1.71% on VSS), power (144.98 mW), equivalence, the
RTL comparison, 24 of 24 gate-level runs, coverage and mutants.

Own checks on the same final database (``make own-checks`` within ``make signoff``): all pass.
SLVT share 11.39% (12,485 of 109,582 cells), utilization 60.24%, the floorplan check, the clock
report at both corners, the scan shift simulation and the four-state run. Clock report, slow
corner:

.. code-block:: text

   clock    group            count      min      max     mean     skew levels
   clk      all              21919    472.5    607.4    516.8    134.9 11-16
   clk      free flops       10152    497.1    597.6    521.1    100.5
   clk      gated flops      11751    472.5    607.4    513.0    134.9
   clk      macros              16    520.1    590.2    551.8     70.2
   clk      gate inputs        300    303.5    519.1    448.3    215.7
   reg_clk  all                 94    473.2    501.8    492.2     28.5 17-17

Against r09 (sign-off after its repair after routing):

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r11
   * - global route overflow
     - 100
     - 95
   * - setup at SS
     - -51.8 ps, 12 endpoints
     - -6.1 ps, 3 endpoints
   * - hold at FF
     - -2.7 ps, 1 endpoint
     - -17.5 ps, 4 endpoints
   * - pins over the slew limit at SS
     - 87
     - 2
   * - clk port skew at SS
     - 76.2 ps, 147 registers
     - 77.6 ps, 11 registers
   * - clock slew at TT
     - 71.3 ps, 5 pins
     - 61.8 ps, 4 pins
   * - IR drop VDD, VSS
     - 2.08%, 1.61%
     - 2.09%, 1.71%
   * - SLVT share
     - 11.12%
     - 11.39%

What is left and its cause, as read from the reports: the hold misses sit on SRAM inputs
(``addr_in`` of window bank 5). In the worst path (``timing/func/FF/hold.rpt``) the launching
flop behind a ``u_writer`` clock gate is clocked at 283.9 ps and the SRAM at 352.0 ps, on a
leaf of ten pins (``clkbuf_leaf_550_clk_regs``), so the 50 ps library hold and 68 ps of clock
skew stand against 106 ps of data path, which already holds the one buffer that the repair's
leftover step put there (``hold_leftover_1``, 15.7 ps); the macros' clock pins arrive 35 ps
after the flops' mean at SS (clock report), so the leaf that each SRAM clock pin joins is the
cause to take up; the setup misses end on a
clock gate's enable in ``u_builder``; the port skew's worst register, ``u_registers.stall_count_q[4]``,
arrives 78 ps after the mean at SS, and ten more are over at SS only; the two slew pins are a
scan output's port buffer and one repair buffer, on nets rerouted by the repair's detailed route.
