# Bandolier-SCC

Bandolier-SCC is the palette and intra-block-copy reconstruction block of an HEVC screen-content
decoder core: 4:4:4, 10 bits, 64x64 CTUs, palette CUs up to 32x32 and IBC from a window of the
current and the left CTU. It is one flat ASAP7 block with 16 SRAM macros, targeted at 1.02 GHz
(`clk` 0.980 ns) and, by a later timing ECO, 1.06 GHz. This repository holds its RTL, reference
model and testbench, window-ordering models, constraints, flow scripts and sign-off
configuration.

![placed layout](runs/placement_r07.png)

The picture is the placement of run r07 (RTL df6ef39): the SRAM columns run north to south, each
with a channel at mid-height, the narrow column at the west holds the predictor lists and the
index-map buffers, and the pass-through corridor runs along the east edge.

## State

The design is not signed off. The RTL was frozen at fd95006 and has one change since, in df6ef39
(`runs/rtl_freeze.rst`). Run r07 takes df6ef39 through a new floorplan, the clock tree with the
scan chains reordered by clock leaf, and global routing (`runs/r07_routed_pass.rst`): the global
route overflows by 353 against r06's 3,897, and hold closes after the tree. Its detailed routing
ended the first iteration with 68,660 violations, mostly in the pin access on M2 and M3, after 50
minutes, and was stopped in the second, since it could not converge in time, so r07 has no routed
database. The global-routed database was taken to GDS without detailed routing, and the whole
sign-off run judged it in both modes (verdict SIGNOFF FAIL): the final netlist now passes gate-level
simulation, equivalence, structure and crossings, the RTL comparison passes when rerun alone on a
narrower [[retimed]] entry, and the power grid passes DRC in the windows drawn. Every open check is in `signoff/pending`.

| target | measured | run |
| --- | --- | --- |
| `clk` 0.980 ns at SS in func, placed slack no worse than -49 ps | -39.5 ps on one port path (`out_ready`), TNS -0.040 ns | r07 |
| at most 700 ps of logic a stage, 650 ps on the hazard stall | adder 606 ps, aligner 522, lookup 513, stall to macros 344; stall to the candidate registers 678.5, over by 28.5 | r07 |
| setup after the clock tree, SS, flow SDC | no violation after repair | r07 |
| hold after the clock tree | +10.0 ps (the repair margin), 4,118 hold buffers | r07 |
| setup and hold at global route, SS and both corners | before repair -172.0 ps and -53.3 ps; after setup repair and its reroute -141.9 ps (756 endpoints, TNS -43.1 ns), hold -53.3 ps | r07 |
| global route overflow | 353 (24 on M2, 92 on M4, 237 on M6), against 3,897 in r06 | r07 |
| clock skew at the registers, SS | clk 132.4 ps over 21,932 sinks, reg_clk 17.3 ps | r07 |
| a 32x32 palette CU in at most 256 cycles | 256 | bench, workload run |
| IBC direct mode, 16x16 CU at (16,32), block vector (-18,-1) | 79 cycles for 64 groups | bench, workload run |
| about 50,000 cells at synthesis | 95,333 (`LANES` = 4); 108,270 instances placed | r07 |
| outline 1.3:1 at 52% | frozen at 283.932 x 219.510 um (62,326 um2), 1.293:1, 51.97%; r07 ran at 284.040 x 219.510 um | r05, r07 |
| SLVT at most 25% of cells | 12.5% | r05 |
| sixteen scan chains | 15 `clk` chains of 1,460 or 1,461 flops and one `reg_clk` chain of 92, reordered by clock leaf after the tree; shift simulation passes on all 16 | r07 |
| coverage at least 90% | 100% of lines, 99.8% of branches | signoff coverage, RTL df6ef39 |
| mutants | 29 of 30 over all modules, 20 of 20 in control | signoff mutants, RTL df6ef39 |
| static IR drop 3% per rail | 1.39% in a scratch grid analysis with assumed cell power (not sign-off); sign-off needs the routed netlist | floorplan of r07 |
| routing, LVS | not detail routed: 108,384 of 108,513 signal nets open | r07 |
| DRC | pass on 128 of 638 windows, cells and power grid only (no signal wires) | r07 |
| gate-level simulation, equivalence, structure, crossings | pass (all 12 runs on both netlists) | r07 |
| RTL comparison | pass with 32 removed bits under [[retimed]]; 85 of 68,626 points rest on random cycles, and 13 registers behind those bits never changed in them | r07, `--only rtl` |
| placement, macros, power grid connectivity | pass; the kit has no antenna rules | r07 |

The bench, coverage and mutant figures come from `signoff run --only` on RTL and testbench
df6ef39. Every figure that rests on the SRAM macros' abstract views is an estimate. Sign-off
figures in `runs/signoff.csv` come from the whole run of r07 on its global-routed database. CI (`.ci/run`) passed all seven
steps on a clean clone of c4e9615.

Open, beyond the rows above:

- the items in `signoff/pending`;
- r07's outline is 0.108 um wider than the frozen one, because the outline step still derived the
  core from the synthesized area; the configuration pins the frozen core from the next run;
- hold and slew at global-route parasitics are left to the routed database, where an ECO stage
  is still to be written. Setup at global route misses by up to 141.9 ps, mostly into the lanes'
  palette register, whose paths lose up to 116 ps to clock skew and 328 ps to one wire of its
  load enable;
- detailed routing of r07 took 50 minutes and up to 45 GB for its first iteration, and most of
  its violations are in the cells' pin access on M2 and M3;
- one mutant survives, the residual clamp limit, which changes no output. Two branches stay
  uncovered (a full palette order queue in the engine, a size handed on while the previous one
  waits in the builder) and are not excluded;
- the block is 1.9 times the plan's cell estimate (r01 gives the reasons per unit);
- the tree builder clocks the 300 clock gates over a 210 ps spread to offset the trees behind
  them; no setting tried on a trial tree narrowed it;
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
