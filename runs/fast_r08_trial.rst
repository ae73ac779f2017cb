fast-t1: the 1.06 GHz ECO round on r08's final database, up to detailed routing
===============================================================================

Scripts at the commit that adds the variant ``fast``, run by hand on a copy of r08's final database
(RTL df6ef39, flow 7b06c9e) with four threads. r08 had no repair after routing, unlike the base
database that ``make fast`` starts from, so its slew and hold figures are worse than the ECO will
meet. The round ran to the point where it destroys the wires of the changed nets. There a stub in
place of ``detailed_route`` wrote the database and stopped, because a detailed route of this size
needs more memory than the machine had free beside the base's own run.

Extraction
----------

``flow/fast_extract.tcl`` read the database with ``constraints/flow_fast.sdc`` and wrote
``fast_round1.spef`` in 3 min 17 s (2.2 GB).

Round
-----

``flow/fast_eco.tcl`` took 15 min 30 s and 6.0 GB up to the stub. The SDC took 62 s to read,
most of it in the port delays' search for reference pins.

.. code-block:: text

   worst slack max -92.27
   worst slack min -41.90
   tns max -3485.46
   [INFO RSZ-0034] Found 495 slew violations.
   [INFO RSZ-0039] Resized 135 instances.
   [INFO RSZ-0038] Inserted 719 buffers in 495 nets.
   worst slack max -68.70
   worst slack min -41.90
   [INFO FLW-0980] fast round 1, slew: 854 changed instances against the base, 0.78% of 109286 (limit 8%)
   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove
   [INFO RSZ-0094] Found 124 endpoints with setup violations.
   [INFO RSZ-0051] Resized 36 instances: 5 up, 0 up match, 0 down, 31 VT
   worst slack max 5.54
   worst slack min -41.90
   [INFO FLW-0980] fast round 1, setup_sizing: 888 changed instances against the base, 0.81% of 109286 (limit 8%)
   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove BufferMove SplitLoadMove
   [INFO RSZ-0098] No setup violations found
   worst slack max 5.54
   worst slack min -41.90
   [INFO FLW-0980] fast round 1, setup_buffering: 888 changed instances against the base, 0.81% of 109286 (limit 8%)
   [INFO RSZ-0046] Found 1369 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   worst slack max 5.54
   worst slack min -17.31
   [INFO FLW-0980] fast round 1, hold: 1818 changed instances against the base, 1.66% of 109286 (limit 8%)
   tns max 0.00
   [INFO FLW-0981] fast round 1: 3561 nets to be routed again

.. list-table:: Slow corner for setup, fast corner for hold, 0.943 ns, extracted parasitics for unchanged nets
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - start
     - after slew repair
     - end of round
   * - setup WNS
     - -92.3 ps
     - -68.7 ps
     - +5.5 ps
   * - setup TNS
     - -3,485 ps
     -
     - 0
   * - hold WNS
     - -41.9 ps
     - -41.9 ps
     - -17.3 ps
   * - worst slew
     - 738.7 ps
     -
     - 342.8 ps (``scan_out_buffer_3/A``)

Setup closed by threshold swaps and sizing alone (31 swaps, 5 size-ups), and the buffering pass
found nothing left to do. Hold repair stopped at -17.3 ps on ``u_output.fifo_head[1]_reg/D`` with
RSZ-0064. RSZ-0032 reports 6 hold buffers, but the hold step added 930 cells, as the change count
after it shows. One slew violation remained, on a scan output's port buffer.

Change count
------------

``scripts/eco_count.tcl`` on the round's database against r08's final database:

.. code-block:: text

   eco_count: base 109286 instances, final 110935; added 1649, removed 0, resized 141, threshold swapped 28, moved 0
   eco_count: 1818 changed instances, 1.66% of the base's 109286 (limit 8%)
   PASS eco_count

Of the 1,649 added cells, 922 are HB4xp67 delay cells from hold repair and the rest buffers. The
same script failed on a throwaway copy of r08's database with 9,836 cells (9.00%) swapped between
LVT and RVT (``FAIL eco_count: 9.00% of the instances changed, above 8%``) and passed on an
unchanged copy (0 changed). ``scripts/grid_frozen.tcl`` found the supply nets' 142,364 wires and
vias unchanged in the round's database (16 s).

Sign-off pieces
---------------

``signoff run signoff/bandolier_scc_fast.toml`` with ``--only lock,design`` and ``--only bench``
passed (16 of 16 bench runs at 0.943 ns, 256 cycles for a 32x32 palette CU), and ``--early`` on
r08's final database passed lock, placement, sdc, constrained and exceptions with
``constraints/func_fast.sdc``. The ``frozen`` check, run from a copy of the configuration that
names the round's database and r08's, passed all 9 items (logic, ports, pins, pin order, outline,
V7, M8, V8, M9) and counted 1,649 cells added, 169 resized and 47 moved. The 47 are resized
cells that legalization moved, which the change count lists as resized only.

Finish steps
------------

The stock steps that ``make fast`` runs after the last round (fill cells, ``6_final``, the final
report and the GDS) ran in a scratch variant on the stub's database, whose 3,561 changed nets had
no wires, with ``5_1_grt.sdc`` written by ``write_sdc`` from ``constraints/flow_fast.sdc`` as the
round does. They took 18 min 8 s and 4.5 GB, 16 min of it in the final report. The change count on
the resulting ``6_final.odb`` was again 1,818 (1.66%), with the fill back in place, and the supply
wiring was unchanged. Its ``6_final.sdc`` reads no other file.

Not run: the detailed route, the views of a ``fast`` database, and the whole sign-off of one.
