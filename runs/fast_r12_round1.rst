fast-r12: the 1.06 GHz ECO, round 1 on r12's base
=================================================

``make signoff-fast RECORD=--record SIGNOFF_CORES=8`` at b553eef on r12's final database (RTL
ef96756), the first ``fast`` round that reaches its detailed route. The record is written while
the run goes on; each section names what had been read when it was written. Figures come from
``build/flow/logs/fast_round1*.log`` and the later logs named in each section.

Tries before this one
---------------------

- First try (flow at 1604ace): the round stopped in its first repair with ``[ERROR RSZ-0074]
  Failed to build tree from global routes for pin 'wire18438/Y' and net 'net18437' ... found
  route to 10 pins, expected 11``. The base's repair after routing legalizes cells after their
  nets' last global route, so that the routes kept in the database miss pins. A fresh
  ``global_route`` before the repairs gave the same error (second try). The round now estimates
  changed nets from their placement.
- Third try (flow at 5c91a6a): the repairs ran as below, and the detailed route stopped in its
  third iteration (38,989 and 4,234 violations after the first two) with ``[ERROR DRT-1231] Pin
  u_builder.count_flags\[24\]_reg/SI does not have access point``, after about 40 minutes. The
  round now reroutes around the pins that the router found without access point before
  (``flow/access_pins.txt``), and a DRT-1231 stop is retried in a new session from the database
  before the route (``flow/fast_retry.tcl``).

Extraction and repairs
----------------------

Extraction of the base (``flow/fast_extract.tcl``): 94 s. The round at 0.943 ns, with the base's
extracted parasitics for unchanged nets:

.. code-block:: text

   worst slack max -53.09
   worst slack min -0.39
   tns max -2584.48
   [INFO RSZ-0034] Found 104 slew violations.
   [INFO RSZ-0039] Resized 21 instances.
   [INFO RSZ-0038] Inserted 126 buffers in 84 nets.
   worst slack max -45.09
   [INFO FLW-0980] fast round 1, slew: 147 changed instances against the base, 0.13% of 110141 (limit 8%)
   [INFO RSZ-0094] Found 1012 endpoints with setup violations.
   [INFO RSZ-0051] Resized 186 instances: 30 up, 0 up match, 0 down, 156 VT
   worst slack max 25.24
   [INFO FLW-0980] fast round 1, setup_sizing: 323 changed instances against the base, 0.29% of 110141 (limit 8%)
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 112 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 88 hold buffers.
   worst slack max 25.24
   worst slack min 8.06
   [INFO FLW-0980] fast round 1, hold: 427 changed instances against the base, 0.39% of 110141 (limit 8%)
   [INFO FLW-0980] hold leftovers, pass 1: 0 endpoints under 3.0 ps buffered
   [INFO FLW-0985] fast round 1: 427 new, moved or resized instances, 940 nets to be routed again
   [INFO FLW-0984] fast round 1: 15941 more nets of neighbours within a micron, four rows up and down, to be routed again
   [INFO FLW-0987] fast round 1: 121 more nets around 2 pins found without access point before

Setup closed at the estimate by threshold swaps (156) and 30 size-ups; the buffering pass found
nothing left, and the hold repair and its leftovers left +8.1 ps. The round changed 427 of the
base's 110,141 counted instances (0.39%) before its detailed route.

Detailed route
--------------

The round's detailed route (14 threads) reached zero violations after ten iterations, with no
DRT-1231 this time:

.. code-block:: text

   39682 4472 2764 324 80 27 16 15 15 0
   [INFO FLW-0976] fast_round1: 0 routing violations left

The round's database then took the stock fill, final report and GDS steps in the variant
``fast`` (``fast_finish``).
