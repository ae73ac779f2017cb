# Bandolier-SCC

Bandolier-SCC is the palette and intra-block-copy reconstruction block of an HEVC screen-content
decoder core: 4:4:4, 10 bits, 64x64 CTUs, palette CUs up to 32x32 and IBC from a window of the
current and the left CTU. It is one flat ASAP7 block with 16 SRAM macros, targeted at 1.02 GHz
(`clk` 0.980 ns) and, by a later timing ECO, 1.06 GHz. This repository holds its RTL, reference
model and testbench, window-ordering models, constraints, flow scripts and sign-off
configuration.

![placed layout](runs/placement_r05.png)

The picture is the placement of run r05 (RTL fd95006): the macro columns run north to south,
with the pass-through corridor along the east edge.

## State

The design is not signed off. The RTL was frozen at fd95006 and has one change since, in
df6ef39 (`runs/rtl_freeze.rst`), which no flow run has taken in yet. Placed
timing meets the target of the trial netlist (r05). Run r06 took that placement through the clock
tree and global routing; detailed routing did not finish in the session, and the whole sign-off
run judged the global-routed database taken to GDS without it (verdict SIGNOFF FAIL; every open
check is in `signoff/pending`). The run found two flow bugs, both fixed in the clock tree stage
after r06: eight macros hung behind clock gates, and a netlist name shared by a wire and a cell.
`runs/r06_first_full_pass.rst` gives the stages, the figures and what was not run.

| target | measured | run |
| --- | --- | --- |
| `clk` 0.980 ns at SS in func, placed slack no worse than -49 ps | -19.2 ps (TNS -0.026 ns) | r05 |
| at most 700 ps of logic a stage, 650 ps on the hazard stall | adder 566 ps, aligner 560, lookup 560, stall to macros 381; stall to the candidate registers 651.7, over by 1.7 | r05 |
| setup after the clock tree, SS, flow SDC | +5.0 ps after repair | r06 |
| hold after the clock tree | -89.4 ps, 4,356 hold buffers, not closed | r06 |
| setup and hold at global route, SS and both corners | -224.1 ps (TNS -93.8 ns), hold -136.7 ps | r06 |
| global route overflow | 3,897, over the index-map and escape columns and beside the odd banks | r06 |
| clock skew at the registers, SS | clk 125.9 ps over 21,944 sinks, reg_clk 33.6 ps | r06 |
| a 32x32 palette CU in at most 256 cycles | 256 | bench, workload run |
| IBC direct mode, 16x16 CU at (16,32), block vector (-18,-1) | 79 cycles for 64 groups | bench, workload run |
| about 50,000 cells at synthesis | 91,770 (`LANES` = 4), 89,669 (`LANES` = 2) in r01; 99,221 placed in r05 | r01, r05 |
| outline 1.3:1 at 52% | 283.932 x 219.510 um die (62,326 um2), 1.293:1, 51.97% | r05 |
| SLVT at most 25% of cells | 12.5% | r05 |
| sixteen scan chains | 15 `clk` chains of 1,461 flops, one `reg_clk` chain of 92 | r05 |
| coverage at least 90% | 100% of lines, 99.8% of branches | signoff coverage, RTL df6ef39 |
| mutants | 29 of 30 over all modules, 20 of 20 in control | signoff mutants, RTL df6ef39 |
| static IR drop 3% per rail | not measured: the final netlist did not build | r06 |
| routing, LVS | not detail routed: 118,278 signal nets open | r06 |
| DRC | 504 markers of M6.W.2 and 94 of V7.M7.EN.1 (rules that the supply via stacks meet), on 128 of 638 windows | r06 |
| antennas, placement, macros, power grid connectivity | pass | r06 |

The bench, coverage and mutant figures come from `signoff run --only` on RTL and testbench
df6ef39. Every figure that rests on the SRAM macros' abstract views is an estimate. Sign-off
figures come from the whole run of r06 (`runs/signoff.csv`). CI (`.ci/run`) passed all seven
steps on a clean clone of d72c280.

Open, beyond the rows above:

- the items in `signoff/pending`;
- the RTL change of df6ef39 (the error of a run behind a full palette map) has not yet been
  through synthesis, the flow, gate-level simulation or equivalence;
- one mutant survives, the residual clamp limit, which changes no output. Two branches stay
  uncovered (a full palette order queue in the engine, a size handed on while the previous one
  waits in the builder) and are not excluded;
- the block is 1.8 times the plan's cell estimate (r01 gives the reasons per unit);
- twelve scan flops lost their register names in synthesis (for example `u_output.cell_3457`),
  which the ECO's register correspondence must allow for;
- r06 has no detailed routing, its clock tree carries the two bugs above, and the sdc,
  constrained and exceptions checks could not read the modes without extraction. Hold after the
  tree was not closed (-89.4 ps);
- the global route of r06 left overflow between the prediction column and the odd window banks
  and south of the escape and index-map columns, where horizontal wires have only M6 over the
  macros, and where the index-map column faces the back of the escape column across 1.9 um. The
  next floorplan turns that column and opens a horizontal channel in each macro column;
- a scratch analysis of the power grid (not sign-off) put the drop at about 6% beside the two
  64x64 register files, which draw about 7.6 mW each through two M5 straps. A denser macro grid
  over them is the next grid change;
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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages, under `build/flow/` |
| `make views` | hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF and SDC |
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
