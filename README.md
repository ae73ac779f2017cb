# Bandolier-SCC

Bandolier-SCC is the palette and intra-block-copy reconstruction block of an HEVC screen-content
decoder core: 4:4:4, 10 bits, 64x64 CTUs, palette CUs up to 32x32 and IBC from a window of the
current and the left CTU. It is one flat ASAP7 block with 16 SRAM macros, targeted at 1.02 GHz
(`clk` 0.980 ns) and, by a later timing ECO, 1.06 GHz. This repository holds its RTL, reference
model and testbench, window-ordering models, constraints, flow scripts and sign-off
configuration.

![final layout](runs/layout_r12.png)

The picture is the final layout of run r12 (RTL ef96756, flow at 1604ace): the sixteen SRAM
macros in their columns, with the west column opened at mid-height, drawn by
`scripts/layout_image.py` from the final DEF.

## State

The design is not signed off. The RTL was frozen at fd95006 and has two changes since, in
df6ef39 and ef96756 (`runs/rtl_freeze.rst`); the second registers each `out_` transfer beside the
port before it reaches the event counters. The outline is 283.932 x 219.510 um (62,326 um2).

Run r09 (`runs/r09_routed.rst`, RTL ef96756, flow at 19dd5f0) is the first whose detailed route
ends at zero violations: the west column now opens at the escape column's mid-height channel,
which cut the global route's overflow from 466 to 100, and the router reached 0 after nine
iterations (104 minutes). The base flow now repairs slew, capacitance, hold and setup after
routing at extracted parasitics and routes the changed nets again; on r09 that repair added 1,714
instances and sent 3,667 nets back to the router. The whole sign-off run judged r09's GDS in both
modes with the verdict SIGNOFF OPEN: 25 checks pass, among them routing, DRC, LVS, the static IR
drop (2.08% and 1.61%), power, equivalence, the RTL comparison and gate-level simulation, and
three are open, each in `signoff/pending`: slack (setup -51.8 ps, hold -2.7 ps), clocks (port skew
76.2 ps, clock slew 71.3 ps on 5 pins) and electrical (87 slew pins). The own checks ran on the
same final database within `make signoff`, and all pass: the SLVT share (11.12%), utilization
(59.40%), the floorplan, the clock report, the scan shift simulation through all sixteen chains
and the four-state run.

Run r10 (`runs/r10_routed.rst`, RTL ef96756, synthesis of 1792f52) overflowed 430 times at
global route, where `u_builder` and `u_lanes` straddled the escape column, and ended without a
final database when its session stopped. Run r11 (`runs/r11_routed.rst`, RTL ef96756, flow at
6c8e77e) holds the lanes and the palette flops with the builder's logic around them in zone L
during global placement, as the plan's zone table has it: its global route overflowed 95 times,
the detailed route reached zero violations after eleven iterations, and the repair after routing
(one round) ended at zero violations. The whole sign-off run on r11's GDS (`make signoff`) gave SIGNOFF FAIL:
25 checks pass, among them DRC, LVS, routing, IR drop (2.09% and 1.71%), equivalence and all 24
gate-level runs; slack, clocks and electrical are open with much smaller misses than r09's
(setup -6.1 ps on 3 endpoints, hold -17.5 ps on 4, port skew 77.6 ps on 11 registers, clock
slew 61.8 ps on 4 pins, 2 slew pins), each in `signoff/pending`; and `record` failed because
`runs/signoff.csv` still held r09's figures. The same run with `--record` then renewed the file
with the same figures and gave SIGNOFF OPEN (25 pass; slack, clocks and electrical open). The
own checks ran on r11's final database within `make signoff`, and all pass.

Run r12 (`runs/r12_routed.rst`, RTL ef96756, flow at 1604ace) keeps r11's databases up to the
detailed route and changes only the repair after routing, whose procedures the 1.06 GHz ECO now
shares (`flow/route_patch.tcl`): port registers that arrive late move to an earlier net of their
clock tree (30 of 155 moved; the scan chain head `u_registers.stall_count_q[4]` among them), the
hold leftovers get up to eight passes, leaf drivers are resized from 60 ps of clock slew, and
slew, capacitance and setup get wider margins. Two narrower neighbourhoods for rerouting met
DRT-1231; the third try, with r11's, routed to zero violations after nine iterations. The whole
sign-off run on r12's GDS (`make signoff-base RECORD=--record`, the base's part of `make
signoff`) gave SIGNOFF OPEN: 25 checks pass, among them clock slew now (51.5 ps at TT), DRC,
LVS, routing, IR drop (2.10% and 1.71%), equivalence and all 24 gate-level runs; slack (setup
-16.1 ps on 2 endpoints, hold -0.4 ps on 1), clocks (port skew 50.6 ps on 23 registers, against
49) and electrical (3 slew pins) are open, each in `signoff/pending`. The repair read setup +24.3
ps and hold +3.1 ps before its detailed route; rerouting 60,422 nets cost 40 ps of setup on a
clock gate's enable. `runs/signoff.csv` holds r12's figures. The own checks ran on r12's final
database (SLVT 11.26%, utilization 60.35%). Rows below name the run of each figure; the rows of
placement and synthesis are r09's.

| target | measured | run |
| --- | --- | --- |
| `clk` 0.980 ns at SS in func, placed slack no worse than -49 ps | +15.8 ps, no negative endpoint | r09 |
| at most 700 ps of logic a stage, 650 ps on the hazard stall | adder 563 ps, aligner 498, lookup 520; stall to the candidate registers 664.9, over by 14.9 | r09 |
| hold after the clock tree | -2.5 ps after repair (margin 10 ps not reached) | r11 (r12 shares its tree) |
| setup and hold at global route | setup -92.9 ps before repair, +3.5 ps after; hold -8.4 ps | r11 |
| global route overflow | 95 (17 on M4, 55 on M5, 11 on M6, 12 on M7) | r11 |
| detailed routing | 0 violations after eleven iterations (r11, which r12 shares); 0 again after the repair's route (nine iterations) | r11, r12 |
| setup and hold at sign-off, extracted | setup -16.1 ps at SS (2 endpoints, TNS -0.024 ns, a `u_builder` clock gate's enable), hold -0.4 ps at FF (1 endpoint, an SRAM address input), after one round of repair after routing | r12, signoff |
| slew and capacitance | 3 pins over the slew limit at SS (worst `u_window.cell_6/A` 0.284 ns), none over capacitance | r12, signoff |
| clocks | clk port skew 50.6 ps at SS (at most 49; 23 of 1,514 port registers), 41.6 ps at TT, 36.3 ps at FF; clock slew 51.5 ps at TT (at most 60) | r12, signoff |
| static IR drop 3% per rail | 2.10% on VDD, 1.71% on VSS | r12, signoff |
| DRC, LVS | pass (the kit's rules; no short, no open, no missing label) | r12, signoff |
| gate-level simulation, equivalence, structure, crossings, RTL comparison | pass (24 of 24 gate-level runs on both netlists) | r12, signoff |
| a 32x32 palette CU in at most 256 cycles | 256 | bench, workload run |
| IBC direct mode, 16x16 CU at (16,32), block vector (-18,-1) | 79 cycles for 64 groups | bench, workload run |
| about 50,000 cells at synthesis | 95,396 (`LANES` = 4) at r08; 111,050 cells in r09's final database, without fill, taps and edge cells | r08, r09 |
| outline 1.3:1 at 52% | 283.932 x 219.510 um (62,326 um2), 1.293:1, 52.01% | r09 |
| SLVT at most 25% of cells | 11.26% (12,404 of 110,125 cells) | r12, own check |
| sixteen scan chains | 15 `clk` chains of 1,460 or 1,461 flops and one `reg_clk` chain of 92, reordered by clock leaf after the tree (3,742 leaf changes); the shift simulation passes through all of them | r09, own check |
| coverage at least 90% | 100% of lines, 100% of branches, with two more branches excluded as unreachable | signoff coverage, RTL ef96756 |
| mutants | 29 of 30 over all modules, 20 of 20 in control | signoff mutants, RTL ef96756 |
| placement, macros, power grid connectivity, routing | pass; 0 routing violations, opens or shorts; the kit has no antenna rules | r12, signoff |

The bench, coverage and mutant figures come from `signoff run --only` on RTL and testbench
ef96756 with the tests of 07a0fbc and 64e64d1. Every figure that rests on the SRAM macros'
abstract views is an estimate, and so is the power figure (145.02 mW in r12 on the workload run
`test=workload,seed=12`, with every pin's activity annotated from it; the macros count at their
estimates). Sign-off figures in `runs/signoff.csv` come from the whole run of r12 on its routed
database (with `--record`). CI (`.ci/run`) passed all seven steps on a clean clone of 6c8e77e.

Open, beyond the rows above:

- the items in `signoff/pending`;
- the repair after routing runs one round: a second round at the extraction of the first one's
  routes stopped with RSZ-0074 in r11 (a rerouted net's global route no longer reached all its
  pins), and the round reroutes the nets of every instance within a micron of a changed one
  (47,057 in r11), since narrower neighbourhoods (the same row, then the adjacent rows too) met
  DRT-1231 on one pin in r12's first two tries;
- the lanes fence holds only during global placement; the pass-through stages' fences made
  the placement optimizer after legalization fail its padding check twice, so it is off
  (`ENABLE_DPO = 0`);
- hold repair stopped short of its 10 ps margin after the tree (+4.0 ps) and after routing
  (-1.4 ps, `u_writer.in_data[9]`);
- the output registers and the pass-through stages in the east corners arrive last in the clock
  tree, and the port skew is still over its limit after the early groups were buffered; the
  gated flops arrive 53 ps after the free ones on average, and the 300 clock gates' inputs spread
  over 252 ps (clock report of r09);
- the hazard stall's logic is 14.9 ps over its 650 ps budget;
- one mutant survives, the residual clamp limit. It changes `< -1024` to `< -1023` in the clamp,
  and both give the same value at -1024, so no input can show it; the signoff mutants check
  counts it as a survivor because its own proof ran out of time. A test of the clamp limits was
  added (`+test=ibc`) and catches a moved upper limit;
- the synthesis that keeps the state machines' RTL encoding (every flop keeps an RTL register
  name, `runs/synthesis_register_names.rst`) landed after r09; r10 is its first run through the
  flow and had not reached a final database at this commit;
- the 1.06 GHz ECO (`make fast`, variant `fast`) is written and its steps before detailed
  routing ran on r08's database (`runs/fast_r08_trial.rst`); no `fast` database has been routed
  or signed off;
- the block is 1.9 times the plan's cell estimate (r01 gives the reasons per unit);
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
| `make signoff-base`, `make signoff-fast` | one database alone: its flow, its sign-off run (`signoff/bandolier_scc.toml` or `signoff/bandolier_scc_fast.toml`) and the own checks on it |
| `make eco-checks-selftest` | the change count and grid comparison on good and bad databases |
| `make views` | hand-off views of both databases: GDS, LEF, Liberty at both corners, netlist, SPEF and the SDC of each mode |
| `make check-placed` | SLVT share, outline utilization, floorplan and scan checks on the placed database |
| `make clock-report` | skew and insertion delay of both clocks at both corners |
| `make fourstate`, `make scan-shift` | the four-state reset simulation and the scan shift simulation through every chain |
| `make signoff` | from a clean checkout both databases (the base and the ECO on it), the whole sign-off run of each configuration, side by side, and the own checks on each final database (`RECORD=--record` renews `runs/signoff.csv`) |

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
