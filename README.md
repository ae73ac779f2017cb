# Bandolier-SCC

Bandolier-SCC is the palette and intra-block-copy reconstruction block of an HEVC screen-content
decoder core: 4:4:4, 10 bits, 64x64 CTUs, palette CUs up to 32x32 and IBC from a window of the
current and the left CTU. It is one flat ASAP7 block with 16 SRAM macros, targeted at 1.02 GHz
(`clk` 0.980 ns) and, by a later timing ECO, 1.06 GHz. This repository holds its RTL, reference
model and testbench, window-ordering models, constraints, flow scripts and sign-off
configuration.

![routed layout](runs/routing_r08.png)

The picture is the routing of run r08 (RTL df6ef39) on M4 (blue), M5 (orange), M6 (green) and M7
(magenta), drawn by `scripts/layout_image.py` from the final DEF.

## State

The design is not signed off. The RTL was frozen at fd95006 and has two changes since, in
df6ef39 and ef96756 (`runs/rtl_freeze.rst`); the second registers each `out_` transfer beside the
port before it reaches the event counters. The outline is 283.932 x 219.510 um (62,326 um2).

Run r09 (`runs/r09_routed.rst`, RTL ef96756, flow at 19dd5f0) is the first whose detailed route
ends at zero violations: the west column now opens at the escape column's mid-height channel,
which cut the global route's overflow from 466 to 100, and the router reached 0 after nine
iterations (104 minutes). The base flow now repairs slew, capacitance, hold and setup after
routing at extracted parasitics and routes the changed nets again; on r09 that repair added
1,714 instances and sent 3,667 nets back to the router. SIGNOFF_STATE

| target | measured | run |
| --- | --- | --- |
| `clk` 0.980 ns at SS in func, placed slack no worse than -49 ps | -46.9 ps on one port path (`out_ready`) | r08 |
| at most 700 ps of logic a stage, 650 ps on the hazard stall | adder 555 ps, aligner 480, lookup 538; stall to the candidate registers 678.2, over by 28.2 | r08 |
| hold after the clock tree | -1.7 ps after repair (margin 10 ps not reached) | r08 |
| setup and hold at global route | setup -35.7 ps before repair, +5.2 ps after; hold -26.4 ps | r08 |
| global route overflow | 466 (40 on M2, 124 on M4, 295 on M6), mostly at x = 40 to 80 um | r08 |
| detailed routing | 74 violations after iteration 5 (38,349 after the first) | r08 |
| setup and hold at sign-off, extracted | setup -55.3 ps (28 endpoints), hold -40.3 ps at FF (354 endpoints), no repair after routing | r08, signoff |
| slew and capacitance | 2,628 pins over the slew limit at SS, one over capacitance | r08, signoff |
| clocks | clk port skew 98.4 ps (at most 49), clock slew 189 ps at TT (at most 60) | r08, signoff |
| static IR drop 3% per rail | 3.23% on VDD, 3.74% on VSS, at 145.4 mW | r08, signoff |
| DRC, LVS | DRC passes; LVS finds 23 shorts, all among the routing violations | r08, signoff |
| gate-level simulation, equivalence, structure, crossings, RTL comparison | pass (all 12 runs on both netlists) | r08, signoff |
| a 32x32 palette CU in at most 256 cycles | 256 | bench, workload run |
| IBC direct mode, 16x16 CU at (16,32), block vector (-18,-1) | 79 cycles for 64 groups | bench, workload run |
| about 50,000 cells at synthesis | 95,396 (`LANES` = 4); 109,873 instances placed | r08, signoff |
| outline 1.3:1 at 52% | 283.932 x 219.510 um (62,326 um2), 1.293:1, 52.01% | r08 |
| SLVT at most 25% of cells | 11.17% | r08 |
| sixteen scan chains | 15 `clk` chains of 1,460 or 1,461 flops and one `reg_clk` chain of 92, reordered by clock leaf after the tree (3,720 leaf changes) | r08 |
| coverage at least 90% | 100% of lines, 99.8% of branches | signoff coverage, RTL df6ef39 |
| mutants | 29 of 30 over all modules, 20 of 20 in control | signoff mutants, RTL df6ef39 |
| placement, macros, power grid connectivity | pass; the kit has no antenna rules | r08, signoff |

The bench, coverage and mutant figures come from `signoff run --only` on RTL and testbench
df6ef39. Every figure that rests on the SRAM macros' abstract views is an estimate. Sign-off
figures in `runs/signoff.csv` come from the whole run of r08 on its routed database. CI
(`.ci/run`) passed all seven steps on a clean clone of fbbcff6.

Open, beyond the rows above:

- the items in `signoff/pending`;
- the own checks on r08's final database (`make own-checks`): the SLVT share (11.17%) and the
  utilization pass, but the floorplan check had run for over 30 minutes on the database, which
  holds 210,689 fillers, without ending when this was written, so the clock report, the scan
  shift simulation and the four-state run have not run on r08;
- the ECO stage's detailed route of the 3,366 nets that its repair changed on r08 was stopped at
  10% of its first iteration, for memory, with the sign-off run beside it;
- the 74 routing violations sit where the global route overflows, between the west column and the
  escape SRAM column; the floorplan is to widen that channel;
- hold repair after the tree stopped at -1.7 ps, short of its 10 ps margin, on an index-map
  buffer's write data;
- one mutant survives, the residual clamp limit, which changes no output. Two branches stay
  uncovered (a full palette order queue in the engine, a size handed on while the previous one
  waits in the builder) and are not excluded;
- the block is 1.9 times the plan's cell estimate (r01 gives the reasons per unit);
- the tree builder clocks the 300 clock gates over a spread of about 210 ps (r07) to offset the
  trees behind them; no setting tried on a trial tree narrowed it;
- the power grid check of r07 covered the layers from V3 up only, and left 20 markers of the
  AUX.2 rules on the grid's via types;
- the four-state simulation runs on the Verilog that Yosys writes from the RTL, because Icarus
  13 cannot elaborate some of the RTL's constructs;
- the Murphi loop model does not cover the writer's early move of a group into its slot (the
  window ordering chapter says so).

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks, mutants, flow through global placement, early sign-off, own checks, four-state and scan shift simulations |
| `make checks` | `signoff run --only lock,design,bench` |
| `make mutants` | `signoff run --only mutants` |
| `make model` | the Murphi models of the window ordering (needs `rumur` from Debian) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages, under `build/flow/`; `route` ends with the repair after routing |
| `make fast` | the 1.06 GHz timing ECO on the base's final database, in the flow variant `fast`, with the change count against the base (at most 8%) |
| `make signoff-fast` | the ECO, its sign-off run (`signoff/bandolier_scc_fast.toml`) and the own checks |
| `make eco-checks-selftest` | the change count and grid comparison on good and bad databases |
| `make views` | hand-off views of both databases: GDS, LEF, Liberty at both corners, netlist, SPEF and the SDC of each mode |
| `make check-placed` | SLVT share, outline utilization, floorplan and scan checks on the placed database |
| `make clock-report` | skew and insertion delay of both clocks at both corners |
| `make fourstate`, `make scan-shift` | the four-state reset simulation and the scan shift simulation through every chain |
| `make signoff` | the flow from a clean checkout to GDS, the whole sign-off run and the own checks (`RECORD=--record` renews `runs/signoff.csv`) |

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
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | flow configuration and Tcl hooks |
| `scripts/` | own checks and report scripts |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, window ordering, integration notes, design review |
| `runs/` | run table and run records |
