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

**Release 1.0** of Bandolier-SCC is this repository at the commit that states it here, with the
figures of runs r12 (the 1.02 GHz base) and fast-r12 (the 1.06 GHz ECO on it), both made from
commit b553eef. Neither database is signed off: each has small timing and clock misses, listed
below and in `signoff/pending`, with what limits them.

| database | sign-off verdict | open |
| --- | --- | --- |
| base, 1.02 GHz (`signoff/bandolier_scc.toml`) | SIGNOFF OPEN: 25 pass | setup -16.1 ps on 2 endpoints, hold -0.4 ps on 1; clk port skew 50.6 ps (at most 49); 3 slew pins |
| fast, 1.06 GHz (`signoff/bandolier_scc_fast.toml`) | SIGNOFF OPEN: 28 pass, record among them (a second whole run on the same database, after its rows were added to `signoff/pending`; the first read FAIL without them) | setup -20.2 ps on 13 endpoints, hold -0.14 ps on 1; clk port skew 50.5 ps (at most 47.15) |

The RTL was frozen at fd95006 and has two changes since, in df6ef39 and ef96756
(`runs/rtl_freeze.rst`). The outline is 283.932 x 219.510 um (62,326 um2).

Run r12 (`runs/r12_routed.rst`, RTL ef96756, flow at 1604ace) keeps r11's databases up to the
detailed route and changes only the repair after routing, whose procedures the 1.06 GHz ECO
shares (`flow/route_patch.tcl`): port registers that arrive late move to an earlier net of their
clock tree (30 of 155 moved; the scan chain head `u_registers.stall_count_q[4]` among them), the
hold leftovers get up to eight passes, leaf drivers are resized from 60 ps of clock slew, and
slew, capacitance and setup get wider margins. Two narrower neighbourhoods for rerouting met
DRT-1231; the third try, with r11's, routed to zero violations after nine iterations. The whole
sign-off run on r12's GDS (`make signoff-base RECORD=--record`, the base's half of `make
signoff`) gave SIGNOFF OPEN: 25 checks pass, among them clock slew now (51.5 ps at TT), DRC,
LVS, routing, IR drop (2.10% and 1.71%), equivalence and all 24 gate-level runs; slack, clocks
and electrical are open. The repair read setup +24.3 ps and hold +3.1 ps before its detailed
route; rerouting 60,422 nets cost 40 ps of setup on a clock gate's enable. The own checks ran on
r12's final database and pass (SLVT 11.26%, utilization 60.35%).

The 1.06 GHz ECO's round 1 on r12's base (`runs/fast_r12_round1.rst`, `make signoff-fast
RECORD=--record`, the other half of `make signoff`) changed 427 of the base's 110,141 instances
(0.39% by `scripts/eco_count.tcl`: 230 added, 97 resized, 100 threshold swapped, none moved or
removed), left the supply wiring unchanged (`scripts/grid_frozen.tcl`), and routed to zero
violations. Its sign-off run passes 27 checks, among them `frozen` (logic, ports, pins, pin order,
outline and the top grid layers held against the base), equivalence against the base's
synthesized netlist and the RTL, electrical (no slew pin over), DRC, LVS, IR drop (2.16% and
1.76%) and all 24 gate-level runs; its own checks pass (SLVT 11.37%). Earlier tries of the round
stopped with RSZ-0074 and with DRT-1231, and the record says what each changed.

Runs r09 to r11 (`runs/r09_routed.rst`, `runs/r10_routed.rst`, `runs/r11_routed.rst`) took the
global route's overflow from 466 to 95 and the detailed route to zero violations: r09 opened the
west column at the escape column's mid-height channel, and r11 held the lanes and the palette
flops with the builder's logic around them in zone L during global placement. Rows below name
the run of each figure; the rows of placement and synthesis are r09's, and those up to the
detailed route r11's, which r12 shares.

### 1.02 GHz base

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

### 1.06 GHz bin (fast)

| target | measured | run |
| --- | --- | --- |
| `clk` 0.943 ns, `reg_clk` 1.886 ns, by ECO on the base's routed database | setup -20.2 ps at SS (13 endpoints, TNS -0.098 ns, worst into `u_lanes.lookup_pixel_q[42]`), hold -0.14 ps at FF (the base's SRAM address input) | fast-r12, signoff |
| changed instances at most 8% of the base's | 427 of 110,141 (0.39%) | fast-r12, `scripts/eco_count.tcl` |
| RTL, macros, pins, outline and power grid frozen | `frozen` passes (9 items); supply wiring unchanged on every layer | fast-r12, signoff and `scripts/grid_frozen.tcl` |
| equivalence with the base's synthesized netlist and the RTL, combinational | pass | fast-r12, signoff |
| slew and capacitance | none over | fast-r12, signoff |
| clocks | clk port skew 50.5 ps at SS (at most 47.15; 44 of 1,514 port registers), clock slew 52.1 ps at TT | fast-r12, signoff |
| static IR drop 3% per rail | 2.16% on VDD, 1.76% on VSS; power 148.4 mW | fast-r12, signoff |
| DRC, LVS, routing, gate-level simulation | pass (24 of 24 gate-level runs) | fast-r12, signoff |
| SLVT at most 25% of cells | 11.37% (12,543 of 110,355) | fast-r12, own check |

The bench, coverage and mutant figures come from `signoff run --only` on RTL and testbench
ef96756 with the tests of 07a0fbc and 64e64d1. Every figure that rests on the SRAM macros'
abstract views is an estimate, and so is the power figure (145.02 mW in r12 on the workload run
`test=workload,seed=12`, with every pin's activity annotated from it; the macros count at their
estimates; the fast bin read 148.4 mW). Sign-off figures in `runs/signoff.csv` come from the
whole runs of r12 and fast-r12 on their routed databases (with `--record`). CI (`.ci/run`) passed
all seven steps on clean clones of a29adbd and aaa39ce; the commits after aaa39ce change only the
`signoff` target (two sign-off runs one after the other) and documents.

Open, beyond the rows above:

- the items in `signoff/pending`;
- the release's databases had one round of repair after routing (r12). The flow now runs a
  second round (`flow/post_route.tcl` with `POST_ROUTE_ROUND=2`) at the extraction of the first
  one's routes, estimating changed nets from their placement (RSZ-0074 stopped r11's second
  round), after a session that speeds up the clock branches above late port registers by
  threshold swaps (`flow/clock_branches.tcl`); a threshold swap alone no longer reroutes a cell's
  nets. Run r13 (`runs/r13_routed.rst`) takes r12's first round as it was and runs the second: its
  first try, which moved and resized cells of the clock tree, read SIGNOFF FAIL (setup +7.4 ps and
  no slew pin over, but hold -17.6 ps and port skew 60.3 ps behind rerouted tree nets); its second
  try has not finished at this commit, so no figure above comes from r13. Each round reroutes the
  nets of every instance within a micron of a changed one, since narrower neighbourhoods met
  DRT-1231 on one pin in r12's first two tries;
- the lanes fence holds only during global placement; the pass-through stages' fences made
  the placement optimizer after legalization fail its padding check twice, so it is off
  (`ENABLE_DPO = 0`);
- hold repair stopped short of its 10 ps margin after the tree (-2.5 ps in r11); after routing
  the leftovers reached +3.1 ps at the estimate and the route left -0.4 ps (r12);
- the output FIFO's ungated registers in the east arrive last in the clock tree and found no
  earlier clock net within 30 um, so port skew stays 1.6 ps over its limit in the base and 3.4 ps
  in the fast bin, whose limit is 5% of the shorter period; the 300 clock gates' inputs spread
  over 220.7 ps (clock report of r12);
- the hazard stall's logic is 14.9 ps over its 650 ps budget;
- one mutant survives, the residual clamp limit. It changes `< -1024` to `< -1023` in the clamp,
  and both give the same value at -1024, so no input can show it; the signoff mutants check
  counts it as a survivor because its own proof ran out of time. A test of the clamp limits was
  added (`+test=ibc`) and catches a moved upper limit;
- the 1.06 GHz ECO ran one round; its setup miss came from the detailed route of the changed
  nets' neighbourhoods (+25.2 ps before, -20.2 ps after), and a second round (`make fast
  FAST_ROUNDS=2`) has not been run. The round estimates changed nets from their placement, since
  the base's kept global routes miss pins (RSZ-0074), and reroutes around two pins that the
  router found without access point before (`flow/access_pins.txt`); its restart after DRT-1231
  in a new session (`flow/fast_retry.tcl`) has not yet been needed, so it has not run;
- the release's figures come from `make signoff-base` and then `make signoff-fast` (the same
  steps as `make signoff`, which runs them in one call), so that the base's sign-off ran while
  nothing else did; the ECO's detailed route (46 GB at 14 threads) and a sign-off run (about 25
  GB in use) do not fit the machine's memory together;
- `make views` built both hand-off sets from the release's databases (GDS, LEF, Liberty at SS
  and FF from a session per corner, netlist, SPEF, and the flat SDC of each mode at 980 and 943
  ps); the Liberty has not been compared with flat timing of the block at a top level;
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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages, under `build/flow/`; `route` ends with the two rounds of repair after routing |
| `make fast` | the 1.06 GHz timing ECO on the base's final database, in the flow variant `fast`, with the change count against the base (at most 8%) |
| `make signoff-base`, `make signoff-fast` | one database alone: its flow, its sign-off run (`signoff/bandolier_scc.toml` or `signoff/bandolier_scc_fast.toml`) and the own checks on it |
| `make eco-checks-selftest` | the change count and grid comparison on good and bad databases |
| `make views` | hand-off views of both databases: GDS, LEF, Liberty at both corners, netlist, SPEF and the SDC of each mode |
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
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | flow configuration and Tcl hooks |
| `scripts/` | own checks and report scripts |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, window ordering, integration notes, design review |
| `runs/` | run table and run records |
