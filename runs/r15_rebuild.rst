r15: the base from an empty build folder
========================================

RTL at ef96756, flow as at ff16156 (no flow file changed up to 16c991c). r15 is
``make signoff RECORD=--record SIGNOFF_CORES=12`` at 16c991c on a new machine of the same kind,
with an empty build folder, so that every stage from synthesis to the final GDS ran in one
session from committed files. The call was stopped after the base's ``finish`` and before the
1.06 GHz ECO, so that the base's whole sign-off run and own checks fitted into the session; the
sign-off run (``signoff run signoff/bandolier_scc.toml -j 12 --record``) and ``make own-checks``
were then started by hand on the final database.

Stages
------

Stage times at the flow's fixed thread counts, from ``build/flow/logs/times.txt``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - time (s)
     - against the earlier run
   * - synthesis
     - 145
     - r11: 138
   * - floorplan
     - 83
     - r11: 69
   * - global placement
     - 461
     - r11: 355
   * - detailed placement
     - 425
     - r11: 277
   * - clock tree
     - 423
     - r11: 364
   * - global route
     - 387
     - r11: 300
   * - detailed route
     - 4,226
     - r11: 2,970
   * - first round of repair after routing, with its extraction
     - 4,482
     - r14: 3,478 without the extraction
   * - clock branches, with their extraction
     - 162
     - r14: about 160
   * - second round, with its extraction and one retry after DRT-1231
     - 4,787
     - r14: 4,271 without the extraction
   * - fill and finish
     - 417
     - r14: 387

The base took 15,998 s (4 h 27 min); this machine's detailed routes ran about 1.4 times
slower than the earlier machine's at the same 14 threads. The detailed routes peaked at 47.8 GB.

Up to the detailed route, r15 repeated r11 exactly: the global route's wirelength is again
1,605,434 um, and the detailed route's violations after each iteration are again

.. code-block:: text

   38935 8452 7129 480 95 76 43 43 2 1 1 0

The first round of repair after routing printed the same lines as r14's up to its detailed route
(setup -54.36 ps and hold -11.82 ps before it, 1,524 slew buffers, 465 hold buffers, +24.25 and
+3.10 ps after it, 2,155 instances added, 54,121 neighbour nets). The detailed route of that
patch did not repeat: its iterations left 61,317, 6,851, 4,447, 545, 83, 20, 17, 17 and 0
violations (r14: 51,445, 6,252, 4,063, 533, 82, 20, 17, 17, 0). The second round again printed
r14's lines (122 slew violations, 90 hold buffers, +15.01 and +10.01 ps, 12,453 nets to reroute),
stopped again on DRT-1231 at ``u_engine.r3_data[109]_reg/SI`` (35,713 and 3,909 violations; r14:
31,239 and 3,615), and routed clean in the retry after 35,793, 3,880, 2,397, 210, 34, 15, 10, 10
and 0 (r14: 31,310, 3,586, 2,271, 204, 34, 15, 10, 10, 0). Why a patch's detailed route differs
between two runs at the same thread count while the full detailed route repeats was not read.

Sign-off
--------

Whole run of ``signoff/bandolier_scc.toml`` on r15's GDS:

.. code-block:: text

   SIGNOFF PASS bandolier_scc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS: 0.005218 ns (at least 0), u_builder.state[0]_reg/QN to u_builder.cell_11563/ENA
   hold/func/FF: 0.008093 ns (at least 0), u_engine.r3_data[71]_reg/QN to u_output.fifo_data[7][71]_reg/D
   port_skew/func/SS/clk: 0.039978 ns (at most 0.049), u_output.out_x[12]_reg/CLK at 0.525, mean 0.485
   slew/func/TT: 56.338 ps (at most 60), u_builder.value_hits[58]_reg/CLK; 0 of 21997 pins over
   drop/VDD: 2.0953 % (at most 3), 14.7 mV at clkbuf_leaf_701_clk_regs (280.962, 14.85)
   drop/VSS: 1.7139 % (at most 3), 12 mV at u_builder.g_list[1].u_regfile.u_macro (48.838, 90)

Every one of these lines is r14's, and so are the 110,368 placed cells, the power (145.08 mW)
and the utilization (60.40%). ``--record`` rewrote the base's 18 rows of ``runs/signoff.csv``
with the values that they already held. The layout picture drawn from r15's final DEF by
``scripts/layout_image.py`` is byte for byte the README's picture. r15's final database is
therefore taken to be r14's; no file of r14 was left to compare it with.

The own checks passed on r15's final database (``make own-checks``): SLVT share, utilization,
floorplan, the clock report at both corners, the scan shift simulation through all sixteen chains
and the four-state run.

Timing models
-------------

``make views`` on r15 first wrote Liberty views that failed the new comparison with flat timing
(``scripts/liberty_compare.tcl``): at SS, 1,916 port slacks differed by more than 2 ps. The views
as written by ``write_timing_model`` carry no derate and give each output only its latest
clock-to-output arc. Their slacks at the top against flat timing:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports, check
     - view minus flat, as written
     - after the fit
   * - 734 inputs, setup
     - +21.2 to +41.9 ps
     - within 0.41 ps
   * - 732 inputs, hold
     - +28.1 to +39.5 ps
     - within 0.41 ps
   * - 479 outputs, setup
     - -12.8 to -5.4 ps
     - within 0.41 ps
   * - 479 outputs, hold
     - +22.2 to +161.9 ps
     - within 0.41 ps

(positive is optimistic; at FF the views as written were 12.6 to 22.4 ps optimistic at the
inputs and 11.9 to 100.8 ps for the outputs' hold). ``make views`` now writes a max and a min view
per corner, fitted to flat timing in two passes by ``scripts/liberty_fit.py``, and the pairs
passed the comparison on all 4,844 compared port slacks, within 0.41 ps at SS and 0.25 ps at FF,
``rst_n`` and ``reg_rst_n`` left out. ``make views`` then built r15's whole hand-off set. The integration notes
describe the models.

What stays open
---------------

- The 1.06 GHz ECO ran on r15 afterwards by hand (``runs/fast_r15.rst``), not from the same
  ``make signoff`` call.
- A patch's detailed route does not repeat between runs, so a rebuild can end in another database
  than the one recorded. In r15 the sign-off figures came out the same.
- Clock slew at TT stays at 56.3 ps against 60; its cause against r13 was not read.
