RTL freeze
==========

The RTL is frozen at commit fd95006 (files under ``rtl/`` and ``models/``, ``LANES`` = 4). The
outline is fixed with it. The configuration pins its core (``CORE_WIDTH``, ``CORE_HEIGHT``) since
60424ee: until then the outline step derived the core from the synthesized area, so r07, whose
netlist grew by 0.2% with the first change below, ran on a die of 284.040 x 219.510 um, 0.108 um
wider than the frozen one.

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

One failing test stood against the frozen RTL: ``+test=misses`` showed that a RUN element after
a map completed by escape values set ERROR.ELEMENT where the interface specifies ERROR.RUN. It is
the reason for the first change after the freeze. Every change after the freeze needs a reason
from a report, a review or a failing test, and is listed below.

Changes after the freeze
------------------------

Runs behind a full palette map (df6ef39)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reason: the failing run ``+test=misses``. The dispatcher dropped every run that followed an
escape value with ERROR.ELEMENT. Whether the map is complete at that point is known only in the
decoder, and only after the escape values ahead of the run have passed the map FIFO, the
dequantizers and placement. The same cause showed a second case while the fix was written: the
decoder took a run right behind the run that filled a map with escapes as a run past the end
(ERROR.RUN), where the reference model gives ERROR.ELEMENT because escape values are still due.

Fix: the dispatcher passes every run after the palette definition on to the decoder. The decoder
takes a run in its run state only while the map stays short after the current segment. Behind a
full map with escapes it holds the run until placement completes the map (the run is then taken
in the idle state with ERROR.RUN) or waits for escape values with the intake empty (the run is
taken with ERROR.ELEMENT, a new decoder output joined to the dispatcher's). The decision follows
the element order whatever the timing. The misses case is now a phase of the errors run, beside a
new phase for a run ahead of the escape values. On fd95006 the errors run with both phases gives:

.. code-block:: text

   BENCH FAIL test=errors seed=6 cycle=25533: run behind a full map that waits for escape values ERROR reads 00000002, expected 00000020 (mask 000001ff)
   BENCH FAIL test=errors seed=6 cycle=25711: run and escape values after a map with escapes ERROR reads 00000028, expected 0000000a (mask 000001ff)

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - phase of ``+test=errors``
     - model
     - fd95006
     - df6ef39
   * - run among the escape values
     - ELEMENT
     - ELEMENT
     - ELEMENT
   * - run behind a full map that waits for escape values
     - ELEMENT
     - RUN
     - ELEMENT
   * - run and escape values after a map with escapes
     - RUN, ESCAPE
     - ELEMENT, ESCAPE
     - RUN, ESCAPE

A scratch run outside the bench also put these cases through timing profiles 0 to 2, with a run
after an overshooting run (with and without escapes) and a 32x32 CU, and every phase matched the
model. The palette unit bench now also sends a run after a complete map with escapes.

Function checks on df6ef39 (``signoff run --only lock,design,bench,coverage,mutants``), the
four-state simulation and the unit benches of the changed modules:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - fd95006
     - df6ef39
   * - testbench runs
     - 12 of 12 (misses outside)
     - 12 of 12
   * - coverage, lines and branches
     - 100%, 99.8%
     - 100% (2,252 of 2,252), 99.8% (1,028 of 1,030)
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - four-state simulation and its self-test
     - pass
     - pass
   * - ``unit-dispatch``, ``unit-palette`` (``LANES`` = 4, 3, 2)
     - pass
     - pass

The two uncovered branches and the surviving mutant (the residual clamp limit) are those of
fd95006. The workload's figures did not move (256 cycles for a 32x32 palette CU, 17,688 for the
run), nor did the decoder's rates in ``unit-palette`` at ``LANES`` = 4 (``decoder_single_runs_cycles``
1,028, ``decoder_escape_all_cycles`` 3,106). Not run on df6ef39: gate-level simulation,
equivalence and the flow. The scan shift tests need a placed database, and r05 and r06 carry
fd95006, so their netlists and figures predate this change until the next flow run.

Run r07 takes df6ef39 through synthesis, placement, the clock tree and routing. Its synthesized
netlist (95,333 cells) keeps the register names of the RTL word by word. The RTL comparison on it,
run before the [[retimed]] entry was written, found 30 of 22,097 registers differing, each through
the 32 RTL bits that the entry now lists.
