RTL freeze
==========

The RTL is frozen at commit fd95006 (files under ``rtl/`` and ``models/``, ``LANES`` = 4). The
outline is fixed with it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - die
     - 283.932 x 219.510 um, 62,326 um2 (1.293:1)
   * - core
     - 60,169.7 um2, 2.16 um margin
   * - starting utilization
     - 51.97% (13,245.3 um2 of cells at synthesis and 18,024.2 um2 of macros)
   * - cells placed (r05)
     - 99,221

The freeze rests on r05, whose placed slack at SS in func is -19.2 ps, and on the function checks
on this RTL: the twelve testbench runs pass, coverage is 100% of lines and 99.8% of branches, and
29 of 30 mutants over all modules and 20 of 20 in control logic are caught.

One failing test stands against the frozen RTL: ``+test=misses`` (``make misses``) shows that a
RUN element after a map completed by escape values sets ERROR.ELEMENT where the interface
specifies ERROR.RUN. It is the reason for the first change after the freeze. Every later change
needs a reason from a report, a review or a failing test, and is listed here.
