# Bandolier-SCC

Bandolier-SCC is the palette and intra-block-copy reconstruction block of an HEVC screen-content
decoder core: 4:4:4, 10 bits, 64x64 CTUs, palette CUs up to 32x32 and IBC from a window of the
current and the left CTU. It is one flat ASAP7 block with 16 SRAM macros, targeted at 1.02 GHz
(`clk` 0.980 ns) and, by a later timing ECO, 1.06 GHz. This repository holds its RTL, reference
model and testbench, window-ordering models, constraints, flow scripts and sign-off
configuration.

![placed layout](runs/placement_r04.png)

The picture is the placement of run r04 (RTL fd95006): the macro columns run north to south,
with the pass-through corridor along the east edge.

## State

The design is not signed off. The RTL is complete and passes its testbench; the flow reaches
detailed placement on the designed floorplan, but placed timing misses the clock. Clock tree,
routing, GDS and the whole sign-off run have not been run.

| target | measured | run |
| --- | --- | --- |
| `clk` 0.980 ns at SS in func, placed slack no worse than -49 ps | -664.2 ps (TNS -1,570 ns); every named stage positive | r04 |
| at most 700 ps of logic a stage, 650 ps on the hazard stall | aligner 563 ps, adder 531, lookup 500, stall to macros 434 | r04 |
| hold at FF | -9.7 ps before any hold repair | r04 |
| a 32x32 palette CU in at most 256 cycles | 256 | bench, workload run |
| IBC direct mode, 16x16 CU at (16,32), block vector (-18,-1) | 79 cycles for 64 groups | bench, workload run |
| about 50,000 cells at synthesis | 91,770 (`LANES` = 4), 89,669 (`LANES` = 2) in r01; 97,698 in r04 | r01, r04 |
| outline 1.3:1 at 52% | 283.9 x 219.5 um die, 1.293:1, 51.97% | r04 |
| SLVT at most 25% of cells | 12.8% | r04 |
| sixteen scan chains | 16 chains of 92 to 1,461 flops | r04 |
| static IR drop 3% per rail | not run | |
| DRC, LVS, antennas, routing | not run | |

Figures of r01 and r03 come from RTL at commit a18ce9a and those of r04 from fd95006; the r04
record says which placement hooks it used. The bench figures come from `signoff run --only
lock,design,bench` on the RTL of r04. Every figure that rests on the SRAM macros' abstract views
is an estimate. The outline follows the synthesized area until RTL freeze, which is not declared.

Open, beyond the rows above:

- placed timing: the r04 record names the paths that fail now (the decoder-to-lanes start
  handshake, the engine's candidate load enable, ``scan_en`` in the flow's SDC) and their fixes;
- timing-driven global placement stopped in its resizer pass (r02), so placement runs without it;
- the cell count is 1.8 times the plan's estimate (r01 gives the reasons per unit);
- the items in `signoff/pending`. Mutation testing passes on the RTL of r04 (28 of 30 over all
  modules, 20 of 20 in control logic). Of the two survivors, the residual clamp limit changes no
  output, and `u_scoreboard.lookup_waiting_expected_held[0]` stuck at 1 (an expected bit of a read
  that waits in the lookup stage) still needs a test;
- the Murphi loop model does not cover the writer's early move of a group into its slot (the
  window ordering chapter says so).

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks, mutants, flow through global placement, early sign-off and own checks |
| `make checks` | `signoff run --only lock,design,bench` |
| `make mutants` | `signoff run --only mutants` |
| `make model` | the Murphi models of the window ordering (needs `rumur` from Debian) |
| `make synth`, `make floorplan`, `make place` | the flow stages, under `build/flow/` |
| `make check-placed` | SLVT share, outline utilization, floorplan and scan checks on the placed database |
| `make signoff` | the whole sign-off run |

`build/` should be a link to a folder outside the checkout. Every stage redoes when the content
of its inputs changes.

The tools are the machine's: the `signoff` command (the project's sign-off; only its SIGNOFF
PASS counts), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, KLayout and rumur.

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
