Synthesis: state machines keep the RTL's encoding
=================================================

The timing ECO matches every register of the RTL with one flop of the synthesized and of the
routed netlist by name. A synthesis of RTL and flow at ef96756 (``make synth``, ``LANES`` = 4) was
checked flop by flop. Each flop instance of ``1_2_yosys.v``, less its ``_reg`` suffix, was looked
up among the register bits of the RTL. These were listed from a separate Yosys elaboration of the
same sources (``read_slang``, ``proc``, ``flatten``, register arrays mapped to flops word by word
without merging read registers), with every public name of each flop's output.

Sixteen flops had names that are no register bit of the RTL:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - register
     - RTL bits
     - flops
     - names without an RTL bit
   * - ``u_builder.state``
     - 4
     - 13
     - ``state[4]`` to ``state[12]``
   * - ``u_decoder.decode_state_q``
     - 3
     - 5
     - ``decode_state_q[3]``, ``decode_state_q[4]``
   * - ``u_decoder.place_state_q``
     - 3
     - 5
     - ``place_state_q[3]``, ``place_state_q[4]``
   * - ``u_dispatch.context_q``
     - 3
     - 5
     - ``context_q[3]``, ``context_q[4]``
   * - ``u_dispatch.phase``
     - 2
     - 2
     - ``phase[2]``

All five are state registers. The generic ``synth`` script runs its FSM pass in the coarse part,
and ``fsm_recode`` chose one-hot codes for all five. A run of the FSM passes alone on the same RTL
prints, for the builder:

.. code-block:: text

   Recoding FSM `$fsm$\state$9612' from module `\bandolier_builder$bandolier_scc.u_builder' using `auto' encoding:
     mapping auto encoding to `one-hot` for this FSM.
     0000 -> ------------1
     1000 -> -----------1-

The flow's own log prints only the pass headers (``Executing FSM_RECODE pass``). The one-hot
register keeps the wire's name, so the flops that the ``rename -wire`` step names later become
``state[0]`` to ``state[12]``. Besides the sixteen new names, the 14 flops that kept names of the
RTL (``state[0]`` and the others) each hold one state's flag, not the RTL's bit of that name. One
of the three one-hot bits of ``phase`` was optimized away.

The fix is ``synth -nofsm`` in ``flow/synth.tcl``. The state registers keep the RTL's encoding
and bits, and their next-state logic is synthesized like any other logic. Register arrays, clock
gates and the mapping are unchanged.

.. list-table:: Synthesis before and after, RTL at ef96756
   :header-rows: 1
   :widths: 46 18 18

   * - figure
     - before
     - after
   * - flops in ``1_2_yosys.v``
     - 22,012
     - 21,997
   * - flops without an RTL register bit name
     - 16
     - 0
   * - flops of the five state registers
     - 30
     - 15
   * - cells (``synth_units.txt``)
     - 95,575
     - 95,541
   * - cell area without macros (um2)
     - 13,313.4
     - 13,282.2

The fixed synthesis leaves 348 register bits of the RTL without a flop of their name (349 before,
where one ``phase`` bit was among them). Of these, 32 are the bits that the [[retimed]] entry of
``signoff/bandolier_scc.toml`` lists. The others were removed by synthesis, among them bits that
nothing reads once the units are flattened (``seq_pu_bv_y[6]`` and up, which the engine
ignores). They were not sorted further. The [[retimed]] entry is unchanged.

The equivalence and RTL checks ran on the synthesized database of the fixed synthesis, with the
flow's ``1_synth.odb`` copied as the final database of a variant of its own (``synthnames``):

.. code-block:: text

   signoff run signoff/bandolier_scc.toml -D variant=synthnames --only equiv,rtl -j 4 --out build/signoff-names
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  rtl          7 of 7 items passed, 1791 s
           note: not a full proof: 73 of 68860 compare points rest on 20000 random cycles
           (u_dispatch.u_unit_check.c_ref_bottom[10], u_dispatch.u_unit_check.c_ref_bottom[11],
           u_dispatch.u_unit_check.c_ref_bottom[12] and 70 more)
   SIGNOFF PARTIAL bandolier_scc (not signed off): 2 passed

The netlist checked by equiv is the synthesized one on both sides, so its pass only shows that the
database reads back the netlist. The rtl check proved the next states of 22,102 of 22,175
registers and found no difference in 64 random runs of 20,000 cycles. The 73 points that rest on
the random runs are of two kinds in its ``points.txt``. The registers that read the [[retimed]]
bits (the unit check's ``c_ref_*[6]`` to ``[14]`` and ``near``, the engine's ``buffer_busy`` and
play registers) are unmatched, and the rest (``u_output.fifo_x``, ``u_lanes.descriptor_x_q`` and
more) are undecided by the prover. Every one of them has a flop of its RTL name. The 13 registers
that the check notes as behind the [[retimed]] bits and never changed in the random cycles
(``near[0]`` to ``near[3]``, ``u_engine.buffer_busy[0]`` and 8 more) are the same as in r07 and
keep their names too. The RTL comparison recorded for r07 (RTL df6ef39) had 85 of 68,626 points on
random cycles. Its RTL is older, so the two figures are not a before and after of this change
alone.

Not run: the rtl check on the synthesis before the fix, which was started and stopped at once to
leave the memory to a detailed route, and placement, timing and the scan and gate-level
simulations with the binary-coded state machines. The next-state logic of the five state
machines changes, so their paths need the next flow run to be timed.
