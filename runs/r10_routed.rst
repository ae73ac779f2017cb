r10: synthesis that keeps the state machines' encoding, repair after routing in two rounds
=========================================================================================

RTL at ef96756, synthesis at 1792f52 (``synth -nofsm``: every flop keeps an RTL register name),
floorplan, placement and clock tree scripts as in r09, repair after routing at cd1a4da. The
record is written while the run goes on; each section names what had been read when it was
written. Figures come from ``build/flow/logs/*.log`` and the global router's congestion report.

Stage times (15 cores; the flow's fixed thread counts): synthesis 147 s, floorplan 74 s, global
placement 376 s, detailed placement 96 s, clock tree 318 s, global route 239 s.

Clock tree
----------

.. code-block:: text

   [INFO FLW-0971] 18 of 18 macro clock pins hang on register leaves
   [INFO FLW-0972] reg_clk root delayed by 308.5 ps, mean arrivals clk 482.9, reg_clk 496.9 ps
   [INFO FLW-0973] port registers: 1505, mean clock arrival 530.3 ps, 37 early groups buffered
   [INFO RSZ-0046] Found 4688 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack min -17.94

Hold after the tree stopped at -17.9 ps (r09: +4.0 ps).

Global route
------------

.. code-block:: text

   worst slack max -54.81       (before repair)
   worst slack max 5.00         (after repair)
   worst slack min -51.26       (scan inputs, e.g. u_lanes.palette_q[211]_reg/SI; repaired after routing)

   Layer   Usage    Overflow
   M2      40.22%    19
   M4      31.05%   140
   M5      36.07%     1
   M6      29.46%   270
   Total   32.24%   430

r09 had 100. The congestion report places 418 of the overflow in x = 60 to 80 um, all of it
horizontal, 377 of it at y = 0 to 80 um: over the lower escape SRAM (x = 62.3 to 79.0 um,
y = 20.3 to 104.3 um), where M6 is the only horizontal layer, and in the rows below it. The
count of cells by region (a script over ``5_1_grt.odb``) shows the cause: ``u_builder`` (8,948
cells west of the columns, 2,946 between the escape column and the first window column, 3,066
further east, all in the lower half) and ``u_lanes`` (3,970 west, 5,253 in the middle, 4,282
east) each straddle the escape column in the lower half, and 1,817 nets below y = 104 um have
pins on both sides of it. In r09 the placer had put those units elsewhere; the netlist changed
only in five state registers, so the placement of the two units is not held by the floorplan.
The fix at the cause is a region for each of the two units on one side of the escape column;
it was not tried in this run.

Detailed route
--------------

Violations after each iteration (``detail_route.log``); the router ran its 29 iterations in
7,235 s and stopped with 19 violations left:

.. code-block:: text

   39077 7546 6512 342 77 60 60 39 39 37 36 36 34 34 31 31 29 29 29 33 28 28 26 26 19 19 19 19 19

r09 reached 0 after nine iterations from 100 overflow. The 19 are left to the detailed route of
the repair after routing, which starts from this database with its violations.

Repair after routing
--------------------

The stage now runs two rounds (``flow/post_route.tcl``): the first on the detailed router's
database at its extraction, the second on the first round's result at its own extraction, so
that the nets which the first round rerouted are judged on their real wires. Slew and
capacitance are repaired to 80% of their limits, setup to 15 ps and then 10 ps of margin. Leaf
clock drivers go one size up where a clock pin reads over 70 ps at the slow corner, and each hold
endpoint that the repair leaves gets a buffer where setup there has 40 ps to spare. Those two
sections ran once in a trial session on r10's global-route database (estimated parasitics, no
write): three passes resized 8, 7 and 3 leaf drivers, and the hold section buffered 200
endpoints and legalized them (largest move 7.0 um). The whole stage had not run on a routed
database when this record was written.

First round, read at 16:25 from ``post_route.log`` while it went on: at the extraction of the
detailed router's database, setup -41.09 ps and hold -69.58 ps before any repair; the clock slew
passes resized 12, 12 and 8 leaf drivers.

End of the run
--------------

The session ended while the first round was running, and the build folder did not survive to
the next one, so r10 has no repaired database, no sign-off run and no log beyond the figures
above. Its floorplan cause is taken up in r11.
