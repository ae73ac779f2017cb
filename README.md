# Bandolier-SCC

Bandolier-SCC is the palette and intra-block-copy reconstruction block of an HEVC screen-content
decoder core: 4:4:4, 10 bits, 64x64 CTUs, palette CUs up to 32x32 and IBC from a window of the
current and the left CTU. It is one flat ASAP7 block with 16 SRAM macros, targeted at 1.02 GHz
(`clk` 0.980 ns) and, by a later timing ECO, 1.06 GHz. This repository holds its RTL, reference
model and testbench, window-ordering models, constraints, flow scripts and sign-off
configuration.

![final layout](runs/layout_r18.png)

The picture is the final layout of the base, the sixteen SRAM macros in their columns with the
west column opened at mid-height, drawn by `scripts/layout_image.py` from the final DEF of run r18
(r17's layout with the RTL ECO of fe3cc70).

## State

The RTL at fe3cc70 repairs five faults of release 1.2 and a sixth that 71eafd9 still had (the
table below), and the shift mode times `scan_en`. Run r16 laid the base out again from synthesis with the first five repairs (RTL
71eafd9), and r17 is r16 with the base ECO stage (`flow/base_eco.tcl`): threshold swaps on the
late port registers' clock branch and on the setup paths, and one buffer on a slow net. The sixth
repair came after r17 and is an RTL ECO (`eco/write_back_release.patch`): the flow lays the base
out from the RTL without the patch and adds the patch's logic to the routed database by hand in
its last stage (`flow/rtl_eco.tcl`, after the base ECO stage), and sign-off proves the final
netlist against the netlist synthesized from the RTL as it stands and against the RTL. Run r18 is
r17 with the RTL ECO stage (`runs/r18_rtl_eco.rst`), and fast-r18 is the 1.06 GHz ECO on r18
(`runs/fast_r18.rst`). Both whole sign-off runs give SIGNOFF PASS (28 and 29 checks), the own
checks pass on both final databases, `make views` wrote both databases' views, and
`signoff/pending` is empty. These two databases replace r17 and fast-r17, which lack the sixth
repair. The RTL ECO's patch and stage run in the flow from fe3cc70 on, with the stage as at
eecd6ae.

| database | sign-off verdict | open |
| --- | --- | --- |
| base, 1.02 GHz (`signoff/bandolier_scc.toml`), r16 on 71eafd9 | SIGNOFF FAIL, 25 pass: slack (setup -46.7 ps at SS, `u_lanes.lookup_pixel_q`), clocks (port skew 60.1 ps at SS, `u_output`) and electrical (2 clock gate SE pins at 0.305 ns) fail; own checks pass | repaired by the base ECO stage in r17 (`runs/r16_routed.rst`) |
| base, r17: r16 and the base ECO stage, at c3f9697 | SIGNOFF PASS, 28 pass; own checks pass | superseded by r18: lacks the sixth repair |
| base, r18: r17 and the RTL ECO stage, RTL fe3cc70 | SIGNOFF PASS, 28 pass; own checks pass | none |
| fast, 1.06 GHz (`signoff/bandolier_scc_fast.toml`), fast-r17 on r17, at c3f9697 | SIGNOFF PASS, 29 pass; own checks pass | superseded by fast-r18: lacks the sixth repair |
| fast, fast-r18 on r18, at eecd6ae | SIGNOFF PASS, 29 pass; own checks pass | none |
| release 1.2: r14 and fast-r14 on ef96756, `make signoff RECORD=--record` at 164a5f1 | SIGNOFF PASS, 28 and 29 pass | superseded: its RTL and constraints have the faults below |

| fault | repair | test, failing on ef96756 (the last row: on 71eafd9; not run on ef96756) |
| --- | --- | --- |
| a write-back beat in the cycle before a release was written into the next CTU's slot, with no error | the beat on `wb_` holds the release off for a cycle | `test_write_back_at_release` (`+test=writeback`) |
| pictures of one CTU hung the block after two toggles | a CTU at the position of the CTU before takes its slot once that CTU is complete | `test_one_ctu_pictures` (`+test=window`) |
| a near read of the left columns returned the other slot's CTU when the CTU before was not the left neighbour | such a read is an illegal reference | `test_ibc_left_ctu_skipped`, `test_ibc_left_ctu_other_tile` (`+test=window`) |
| `out_valid` stayed high in the cycle in which `rst_n` fell | `out_valid` is gated by the output unit's reset | `core_reset_under_output` (`+test=resets`) |
| a reset of the register domain could clear error bits | the error clear's toggle and mask take no reset | `make unit-registers` |
| `scan_en` was held at 1 in the shift mode, so no sign-off mode timed its paths | `constraints/shift.sdc` leaves it free at its 40% budget | the shift mode of both sign-off runs |
| a write-back beat in the cycle of a release, or in the cycle in which its toggle first shows, was written into the new CTU at the same position with no error, where it belongs to the CTU before (at its position) or to the CTU two before (dropped and flagged); the new CTU's IBC reads then returned the old CTU's pixels | a released slot matches no beat in those two cycles (two flops a slot in the write-back unit), by the RTL ECO `eco/write_back_release.patch` | `test_write_back_at_position_release` (`+test=writeback`) |

The first five repairs are in 091b7a0 and 71eafd9 (`runs/rtl_freeze.rst`) and need no ECO patch
or metal change: r16 laid the base out again from synthesis, and its base ECO stage mends only
timing, clock skew and slew. The sixth is in fe3cc70. On fe3cc70 the twelve bench runs pass at
`LANES` = 4 (sign-off) and 2 (`make bench-lanes`), as do the unit benches of the engine and the
registers and the four-state simulation, and r18's sign-off run gives 100% of lines and branches
and 29 of 30 mutants over all modules and 20 of 20 in control logic caught. The RTL was frozen at fd95006. The outline is 283.932 x 219.510 um (62,326 um2).

Release 1.2's databases were made by the flow at ff16156. Run r15 (`runs/r15_rebuild.rst`) and
fast-r15 (`runs/fast_r15.rst`) rebuilt them from an empty build folder with every sign-off figure
of r14 and fast-r14. The runs up to r15 are in `runs/table.rst` and their records.

### 1.02 GHz base, r18 (RTL fe3cc70)

r16 laid the base out from synthesis (`runs/r16_routed.rst`), r17 is r16 with the base ECO
stage, fill and finish (`runs/r17_base_eco.rst`), and r18 is r17 with the RTL ECO stage, fill and
finish (`runs/r18_rtl_eco.rst`). Sign-off figures come from r18's whole run (`signoff run
signoff/bandolier_scc.toml -j 12 --record`, with the flow of the commit that records it), also in
`runs/signoff.csv`.

| target | measured | run |
| --- | --- | --- |
| `clk` 0.980 ns at SS in func, placed slack no worse than -49 ps | not read on this RTL (r09 on ef96756: +15.8 ps) | r09 |
| at most 700 ps of logic a stage, 650 ps on the hazard stall | not read on this RTL (r09 on ef96756: adder 563 ps, aligner 498, lookup 520; stall 664.9, over by 14.9) | r09 |
| hold after the clock tree | -29.1 ps after repair (2 buffers, RSZ-0064; margin 10 ps not reached) | r16 |
| setup and hold at global route | setup +4.6 ps after repair; hold -31.4 ps | r16 |
| global route overflow | 39 (10 on M4, 10 on M5, 10 on M6, 9 on M7) | r16 |
| detailed routing | 0 violations after nine iterations; 0 again after each round of repair after routing (each stopped once on DRT-1231 and routed clean in the retry), after the base ECO stage (six iterations) and after the RTL ECO stage (four) | r16, r17, r18 |
| setup and hold at sign-off, extracted | setup +16.3 ps at SS (worst the enable of clock gate `u_writer.cell_2893`), hold +5.6 ps at FF; the shift mode, with `scan_en` timed, +233.4 ps of setup at SS | r18, signoff |
| slew and capacitance | none over (worst slew 0.227 ns at SS against 0.25, on a `scan_en` branch that the RTL ECO's flops joined; worst load 14.7 fF against 23.0) | r18, signoff |
| clocks | clk port skew 43.6 ps at SS (at most 49; none of 1,519 port registers over), 41.3 ps at TT, 42.4 ps at FF; reg_clk 18.9 ps at SS; clock slew 59.6 ps at TT (at most 60) | r18, signoff |
| static IR drop 3% per rail | 2.33% on VDD, 1.71% on VSS; power 145.18 mW | r18, signoff |
| DRC, LVS | pass (the kit's rules; no short, no open, no missing label) | r18, signoff |
| gate-level simulation, equivalence, structure, crossings, RTL comparison | pass (24 of 24 gate-level runs; the final netlist proved against the reference netlist of fe3cc70's RTL) | r18, signoff |
| a 32x32 palette CU in at most 256 cycles | 256 | r18, bench, workload run |
| IBC direct mode, 16x16 CU at (16,32), block vector (-18,-1) | 79 cycles for 64 groups | r18, bench, workload run |
| about 50,000 cells at synthesis | 95,616 (`LANES` = 4, the reference netlist; the layout's synthesis of 71eafd9 had 95,819); 111,582 cells in the final database, without fill, taps and edge cells | r18, signoff |
| outline 1.3:1 at 52% | 283.932 x 219.510 um (62,326 um2), 1.293:1, 52.0% | r16 |
| SLVT at most 25% of cells | 11.17% (12,465 of 111,582 cells) | r18, own check |
| sixteen scan chains | 15 `clk` chains of 1,459 or 1,460 flops (chain 6: 1,464, with the RTL ECO's four) and one `reg_clk` chain of 92, reordered by clock leaf after the tree (3,915 leaf changes); the shift simulation passes through all of them | r16, r18, own check |
| coverage at least 90% | 100% of lines (2,263), 100% of branches (1,031), with the listed exclusions | r18, signoff coverage |
| mutants | 29 of 30 over all modules, 20 of 20 in control | r18, signoff mutants |
| placement, macros, power grid connectivity, routing | pass; 0 routing violations, opens or shorts; the kit has no antenna rules | r18, signoff |

### 1.06 GHz bin (fast), fast-r18 (RTL fe3cc70)

fast-r18 is `make fast` (two rounds) at eecd6ae on r18's final database (`runs/fast_r18.rst`).
Sign-off figures come from its whole run (`signoff run signoff/bandolier_scc_fast.toml -j 12
--record`), also in `runs/signoff.csv`.

| target | measured | run |
| --- | --- | --- |
| `clk` 0.943 ns, `reg_clk` 1.886 ns, by ECO on the base's routed database | setup +1.2 ps at SS (worst `u_writer.own_late_select_reg` to a window macro's write data, whose macro end is an estimate), hold +6.0 ps at FF, after two ECO rounds | fast-r18, signoff |
| changed instances at most 8% of the base's | 434 of 111,598 (0.39%: 211 added, 50 resized, 173 threshold swapped, none moved or removed) | fast-r18, `scripts/eco_count.tcl` |
| RTL, macros, pins, outline and power grid frozen | `frozen` passes (9 items); supply wiring unchanged on every layer | fast-r18, signoff and `scripts/grid_frozen.tcl` |
| equivalence with the reference netlist and the RTL, combinational | pass | fast-r18, signoff |
| slew and capacitance | none over (worst slew 0.216 ns at SS, worst load 14.6 fF) | fast-r18, signoff |
| clocks | clk port skew 43.4 ps at SS (at most 47.15; none over), 41.1 ps at TT, 42.1 ps at FF; clock slew 57.9 ps at TT (at most 60) | fast-r18, signoff |
| static IR drop 3% per rail | 2.40% on VDD, 1.76% on VSS; power 148.55 mW | fast-r18, signoff |
| DRC, LVS, routing, gate-level simulation | pass (24 of 24 gate-level runs) | fast-r18, signoff |
| SLVT at most 25% of cells | 11.30% (12,636 of 111,793 cells) | fast-r18, own check |

The bench, coverage and mutant figures come from r18's whole sign-off run on RTL and testbench
fe3cc70. Every figure that rests on the SRAM macros' abstract views is an estimate, and so is the
power figure (145.18 mW in r18 on the workload run `test=workload,seed=12`, with every pin's
activity annotated from it; the macros count at their estimates; fast-r18 read 148.55 mW).
Sign-off figures in `runs/signoff.csv` come from the whole runs of r18 and fast-r18 (`--record`;
release 1.2's, from r14 and fast-r14, are in git history at 164a5f1). CI (`.ci/run`) passed all
seven steps of that time on clean clones of 6a21f1c, 164a5f1 and 2b26157 (release 1.2 but for
this sentence and the clock slew note), and of 5097159 and 34039b9 (r15 and fast-r15); it passed
all eight steps, the unit benches and `make bench-lanes` among them, on clean clones of 71eafd9,
6b4ec62, 9de1d45 (the flow with the base ECO stage), 6966c23 (r17 and fast-r17 recorded) and
eecd6ae (the RTL ECO and r18 recorded; it ran beside fast-r18's sign-off run) and 5ab5b0e
(fast-r18 recorded); on 2d91d6d only the
function and early checks were run, by hand, and passed.

Open, beyond the rows above:

- `signoff/pending` is empty: r16's three misses are repaired in r17;
- r18 is r17's layout with 13 cells that the RTL ECO stage adds by hand. A layout from synthesis
  of fe3cc70 (`FLOW_RTL_ECO` empty in `flow/flow.mk`) would take the sixth repair from synthesis
  and leave the stage unused; it was not run (about five hours to the second round of repair
  after routing on this machine, r16). Until then `make signoff` from a clean checkout lays the
  base out from the RTL without the patch and runs the stage;
- the RTL ECO stage's timing before its route estimates the changed nets from placement and
  read +16.09 ps in its first try, whose sign-off run then missed setup by 8.6 ps on the
  release request's net (`runs/r18_rtl_eco.rst`); the stage now buffers that tap, but only an
  extraction after the route shows such a cost;
- `flow/rtl_eco.tcl` repeats the parasitics procedure of `flow/base_eco.tcl`, so that the base
  ECO stage's inputs, and with them r17's databases, stay as they were;
- the layout's sources are copies under `build/flow/layout_rtl`, so the source attributes in a
  clean rebuild's synthesized netlist name that folder, where r16's named `rtl/`; that a clean
  rebuild gives r16's netlist was not checked;
- the margins are thin: fast-r18's setup is +1.2 ps at 0.943 ns, from the write-back unit's
  late-data select to a window macro's write data, whose macro end rests on the macros' typical
  timing view (fast-r17: +3.9 ps on the lanes' lookup pixels behind
  `u_lanes.u_transposer.read_active_q_reg`), and the clock slew at TT is 59.6 ps in r17 and r18,
  58.5 ps in fast-r17 and 57.9 ps in fast-r18 against 60, at `u_builder.value_data[20]_reg/CLK` (r14: 56.3 ps at
  `u_builder.value_hits[58]_reg/CLK`); why the slew rose has not been read;
- the detailed route of a patch costs the lanes' nets far more than other nets: about 60 ps in
  each round of r16's repair after routing, 54.3 ps in fast-r17's round 1 and 53.6 ps in
  fast-r18's (fast-r14: 33.8 ps), on the transposer's read flag and the buffer chain of one select net; why has not been
  read. The base ECO stage avoids the cost by threshold swaps, which change no wire;
- the base ECO stage measures port skew against the port registers' mean, as sign-off does,
  while the clock branch session ahead of the second round of repair after routing and the fast
  ECO's rounds (`flow/clock_patch.tcl`) use the mean of all `clk` registers, 6.5 ps earlier on
  r16;
- r17 and fast-r17 were made step by step (`make finish` from r16's databases, the base's sign-off
  run, `make fast`, the fast sign-off run, `make views` and `make own-checks` on each), not by one
  `make signoff`; fast-r17's first start of round 1 ran beside the base's sign-off run and was
  killed for want of memory in its detailed route, and was started again alone. r18 and fast-r18
  too were made step by step (`make finish` from r17's databases, the base's sign-off run, `make
  fast` alone, then the fast sign-off run, `make views` and `make own-checks`);
- r14's second round met DRT-1231 on `u_engine.r3_data[109]_reg/SI`, which the retry served; the
  pin is in `flow/access_pins.txt` from r16 on. fast-r18's round 1 met it on
  `u_scoreboard.slot_ctu_x[13]_reg/SI`, beside the RTL ECO's cells, and the retry served it too;
  that pin is not in the file, since the file is an input of the repair after routing and adding
  it would lay the base out again;
- the detailed route of a patch takes about 30 minutes at 14 threads however few nets change
  (fast-r14's second round: 1,486 nets, 29 minutes; r18's RTL ECO: 466 nets, about 20 minutes),
  and peaks at 47.8 GB (r18: 45 GB with 8 GB of swap in use);
- each round of repair after routing reroutes the nets of every instance within a micron of a
  changed one, since narrower neighbourhoods met DRT-1231 on one pin in r12's first two tries;
- the lanes fence holds only during global placement; the pass-through stages' fences made
  the placement optimizer after legalization fail its padding check twice, so it is off
  (`ENABLE_DPO = 0`);
- hold repair stopped short of its 10 ps margin after the tree (-29.1 ps in r16, 2 buffers,
  RSZ-0064); routing and the two rounds of repair after it brought hold to +5.6 ps at sign-off
  (r17, r18);
- the 300 clock gates' inputs spread over 218.3 ps (clock report of r14); the output unit's
  registers are still the latest port registers (43.6 ps after the mean at SS in r17 and r18, against
  49; 42.9 ps in fast-r17 and 43.4 ps in fast-r18 against 47.15);
- the hazard stall's logic is 14.9 ps over its 650 ps budget;
- one mutant survives, the residual clamp limit. It changes `< -1024` to `< -1023` in the clamp,
  and both give the same value at -1024, so no input can show it; the signoff mutants check
  counts it as a survivor because its own proof ran out of time. A test of the clamp limits was
  added (`+test=ibc`) and catches a moved upper limit;
- r15 and fast-r15 were made by `make signoff` stopped after the base, then `signoff run` on the
  base, `make fast`, `signoff run` on the ECO, `make views` and `make own-checks` by hand, because
  the whole call did not fit into one session on this machine (about 7 h);
- the detailed route of a patch does not repeat between two runs at the same thread count (r15's
  first round: 61,317 violations after the first iteration, r14's 51,445), so a rebuild can give
  another database than the recorded one; r15's sign-off figures came out r14's, and why the route
  differs was not read;
- the Liberty views that `write_timing_model` gives leave out the constraints' derates and give
  each output only its late arc: on r15 the inputs' slacks came out up to 42 ps and the outputs'
  hold slacks up to 162 ps optimistic (SS; FF 22 and 101 ps). `make views` now writes a max and a min model per
  corner fitted to flat timing and fails if any port slack differs from it by more than 2 ps;
  r15's pairs matched within 0.41 ps at SS and 0.25 ps at FF, fast-r15's within 0.40 and 0.26 ps. The fit holds at no input driver and 4 fF per output,
  and `scan_en` has no arcs (the models are written in the functional mode). The hand-off sets of
  release 1.2 had the unfitted views; r17's and fast-r17's pairs match within 0.38 ps at SS and 0.25 ps at FF, r18's and fast-r18's within 0.38 and 0.24 ps;
- the block is 1.9 times the plan's cell estimate (r01 gives the reasons per unit);
- the power grid check of r07 covered the layers from V3 up only, and left 20 markers of the
  AUX.2 rules on the grid's via types;
- the four-state simulation runs on the Verilog that Yosys writes from the RTL, because Icarus
  13 cannot elaborate some of the RTL's constructs;
- the Murphi loop model now covers the writer's move of the group in W into a full slot, but
  with its traffic the write-back queue never holds more than the reset stop level, so the stop
  and the queue depth are exercised only in runs at stop levels 0 and 1 (the window ordering
  chapter gives the figures), and its palette lanes feed W one register earlier than the design's.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks, unit benches, mutants, flow through global placement, early sign-off, own checks, four-state and scan shift simulations |
| `make checks` | `signoff run --only lock,design,bench` |
| `make mutants` | `signoff run --only mutants` |
| `make bench-lanes` | the twelve bench runs on a copy of the top at `LANES` = 2 |
| `make unit-registers`, `unit-engine`, `unit-dispatch`, `unit-builder`, `unit-palette` | the unit benches (CI runs the first two) |
| `make model` | the Murphi models of the window ordering (needs `rumur` from Debian) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages, under `build/flow/`, on the RTL without the RTL ECO's patches; `route` ends with the two rounds of repair after routing, the base ECO stage (`flow/base_eco.tcl`) and the RTL ECO stage (`flow/rtl_eco.tcl`) |
| `make reference` | the reference netlist: the RTL as it stands, synthesized in the flow variant `rtl` |
| `make fast` | the 1.06 GHz timing ECO on the base's final database, in the flow variant `fast`, with the change count against the base (at most 8%) |
| `make signoff-base`, `make signoff-fast` | one database alone: its flow, its sign-off run (`signoff/bandolier_scc.toml` or `signoff/bandolier_scc_fast.toml`) and the own checks on it |
| `make eco-checks-selftest` | the change count and grid comparison on good and bad databases |
| `make views` | hand-off views of both databases: GDS, LEF, max and min Liberty at both corners (fitted to flat timing and compared with it), netlist, SPEF and the SDC of each mode |
| `make check-placed` | SLVT share, outline utilization, floorplan and scan checks on the placed database |
| `make clock-report` | skew and insertion delay of both clocks at both corners |
| `make fourstate`, `make scan-shift` | the four-state reset simulation and the scan shift simulation through every chain |
| `make signoff` | from a clean checkout both databases (the base and the ECO on it), the whole sign-off run of each configuration, one after the other, and the own checks on each final database (`RECORD=--record` renews `runs/signoff.csv`) |

`build/` should be a link to a folder outside the checkout. Every stage redoes when the content
of its inputs changes.

The tools are the machine's: the `signoff` command (the project's sign-off; only its SIGNOFF
PASS counts), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and rumur.

## Layout

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the three SRAM macros, written from their LEF and Liberty views |
| `tb/` | reference model and self-checking testbench |
| `tests/` | unit benches, cases and tests of the own checks |
| `murphi/` | Murphi models of the window ordering |
| `eco/` | the RTL ECO's patches, each with its reason |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | flow configuration and Tcl hooks |
| `scripts/` | own checks and report scripts |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, window ordering, integration notes, design review |
| `runs/` | run table and run records |
