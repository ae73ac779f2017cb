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

Output events registered beside the port (ef96756)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reason: the placed timing of r08 at SS in func. The path from the ``out_ready`` port to the flop
of the CU event crossed the die behind the port's half-cycle input budget and missed setup by
46.9 ps, with 483.8 ps of logic in 21 cells:

.. code-block:: text

   worst -46.9 973.8 483.8 21 out_ready -> u_output.event_cu_done_reg/D

Fix: the output merge registers each ``out_`` transfer beside the port (``transfer_q``,
``transfer_last_q``) and forms ``event_group`` and ``event_cu_done`` from those flops. GROUP_COUNT
and CU_COUNT therefore take a transfer in at the second ``clk`` edge after it, one cycle later
than before, as the specification's clocking chapter now states. No port changes. The reference
model predicts the counters at the end of each phase and not by cycle, so it needed no change.

Tests added with the change:

- The resets run ends with three phases of planned stalls on ``out_``: after a reset of the core,
  across a reset of the register domain while the core decodes, and after a reset of the core
  asserted while a group waits. In each, ``out_ready`` is low from the first cycle after the
  reset until the first group has waited, and stalls of every length from 1 to 12 cycles follow
  (the output FIFO's eight entries with the output register need 10). Every group is checked
  against the model in order, a waiting group must stay unchanged, and GROUP_COUNT and CU_COUNT
  are read during a 120-cycle stall and at the end of each phase.
- The ibc run ends with residual samples at and around the clamp limits (-32768, -2048, -1025 to
  -1022, -1 to 1, 1022 to 1025, 2047, 32767) on predictions of 0, 512 and 1023, which 8x8 IBC
  CUs copy from one-entry palette CUs.
- The engine's unit bench checks ``event_group`` and ``event_cu_done`` in every cycle against the
  ``out_`` transfers two cycles before.

Each new check was seen to fail on scratch copies of the RTL built outside the repository: an
output register that took a new group over a waiting one when seven were queued failed 10 of the
12 runs, the resets run among them, with "withdrawn or changed while out_ready was low"; an event
that counted every valid cycle failed the counter reads; the clamp limit of 1023 lowered to 1021
gave 13 mismatching groups in the first clamp-limit CU; and the output merge of ef96756's parent,
with one cycle of event latency, failed the unit bench's event check from the first transfer.

The surviving mutant inverts bit 0 of the constant in ``$signed(value) < -16'sd1024`` and so
clamps below -1023 instead of below -1024. The two differ only at -1024, where the clamp returns
12'hc00 and the unchanged path returns the same low 12 bits, so no input can show it. The
mutant check's proof of that did not finish in its time, and the clamp-limit phase passes on a
scratch copy with the mutant. The two branches that were left uncovered cannot be reached from
the ports, and ``signoff/coverage.toml`` now gives the reason for each: the palette order queue
of eight entries never fills, since at most six palette CUs are past the dispatcher and not yet
out, and the builder never reaches its size state while the decoder still has to take the
previous size. A scratch run held ``out_ready`` low for 3,000 cycles behind 64 palette CUs of
8x8, with and without an IBC CU waiting for its residual ahead of them, and saw at most three
entries in the order queue and no wait in the size state.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - ef96756, bench before
     - ef96756, bench after
   * - testbench runs
     - 12 of 12
     - 12 of 12
   * - simulation time of all runs
     - 5.65 s
     - 8.19 s
   * - coverage, lines
     - 100% (2,256 of 2,256)
     - 100% (2,250 of 2,250)
   * - coverage, branches
     - 99.8% (1,028 of 1,030)
     - 100% (1,025 of 1,025), two more exclusions
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - unit benches (registers, engine, dispatch, builder, palette at ``LANES`` = 4, 3, 2)
     - pass
     - pass, engine with the event check
   * - four-state simulation
     - not run
     - pass

The figures come from ``signoff run --only coverage,mutants`` and ``--only bench`` on ef96756 before
the bench changes, and from ``signoff run --only bench,coverage,mutants`` after them. The
workload's figures did not move (256 cycles for a 32x32 palette CU, 17,688 for the run). The
engine exclusion's text also matches the candidate stage's load, a line that the bench reaches,
so one covered line point is left out with it. Not run on ef96756: gate-level simulation,
equivalence, the scan shift simulation and the flow.

Repairs at the ports (091b7a0, 71eafd9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reason: five faults of release 1.2 at the ports, each shown by an input that the bench now
sends. Two of them hang the block or corrupt the next CTU without an error.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - fault on ef96756
     - fix
     - test
   * - a write-back beat on ``wb_`` in the cycle before a release was checked against the old
       owners and written into the slot after its clear, marking the next CTU's group written
     - the scoreboard registers ``wb_valid`` and holds its release flag off in the next cycle
     - ``test_write_back_at_release`` (``+test=writeback``): a second beat from 3 cycles before
       to 6 after the CTU's last beat
   * - both slots could belong to one CTU position, and the newer slot took the older CTU's late
       beats: pictures of one CTU hung after two toggles
     - a CTU at the position of the CTU that holds the other slot takes its slot only once that
       CTU is complete with no write-back pending
     - ``test_one_ctu_pictures`` (``+test=window``)
   * - the left CTU's columns mapped onto the other slot whatever CTU held it, so a read across a
       skipped CTU or a tile boundary was legal
     - at each release the scoreboard registers whether the CTU before is the left neighbour, and
       otherwise masks the other slot's expected bits for lookups
     - ``test_ibc_left_ctu_skipped``, ``test_ibc_left_ctu_other_tile`` (``+test=window``)
   * - ``out_valid`` stayed high in the cycle in which ``rst_n`` fell, and a group left at the
       first edge of the reset
     - ``out_valid`` is gated by the output unit's asynchronously asserted reset
     - ``core_reset_under_output`` (``+test=resets``) and a check at every reset edge
   * - the error clear's toggle and mask took the register domain's reset at different edges,
       and the ``clk`` side cleared bits with the old mask
     - the toggle and the mask take no reset; the toggle moves only outside that reset
     - ``make unit-registers``, with the late flop held by force in three orders

With ``wb_valid`` first ORed into the writer's pending flags (091b7a0), synthesis put the port at
a leaf of the slot completion trees, and the path from ``wb_valid`` to ``release_ready`` read
-57.5 ps at global route (placement parasitics, SS), the worst of the block. 71eafd9 registers
the beat in the scoreboard, which gives the same flag in every cycle. That first layout was
stopped at the start of its detailed route.

Each test fails on ef96756 and passes on 71eafd9: the three bench runs with the new cases fail on
ef96756 at ``LANES`` = 4 and 2 (``make bench-lanes``), and the register bench loses bit 6 when
the mask takes the reset late. Taking the port's gate out of 71eafd9 fails the write-back sweep at
a delay of 4 cycles. Function checks on 71eafd9:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - check
     - 71eafd9
   * - testbench runs, ``LANES`` = 4 and 2
     - 12 of 12, 12 of 12
   * - coverage, lines and branches
     - 100% (2,260 of 2,260), 100% (1,031 of 1,031)
   * - mutants, all and control
     - 29 of 30, 20 of 20 (the residual clamp limit survives, as before)
   * - unit benches (registers, engine, dispatch, builder, palette at ``LANES`` = 4, 3, 2)
     - pass
   * - four-state simulation and its self-test
     - pass

The toggle and mask now start unknown in a four-state simulation, so an error raised there before
the first ERROR write reads unknown. In silicon the ``clk`` copy follows the toggle in the first
cycle, while the core is still in reset.
