include = ["signoff/bandolier_scc.limits.toml", "signoff/coverage.toml", "signoff/power.toml"]

# the bench and power runs take the 1.06 GHz clocks from here
design = "designs/bandolier_scc_fast.json"

# about 120,000 instances after routing: every tool gets three times its usual time
patience = 3

# the register clock is derived from the core clock with a fixed phase
related_clocks = [["clk", "reg_clk"]]

# The ECO changes no logic, so the final netlist of the variant fast is
# proved against the netlist synthesized from the RTL as it stands, as the
# base's is.
[files]
synth = "build/flow/work/results/asap7/bandolier_scc/rtl/1_2_yosys.v"
odb = "build/flow/work/results/asap7/bandolier_scc/fast/6_final.odb"
gds = "build/flow/work/results/asap7/bandolier_scc/fast/6_final.gds"

# 1.06 GHz bin: clk 0.943 ns, reg_clk 1.886 ns
[[goal]]
figure = "period_ns"
max = 0.943

[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

# scan shift keeps its 100 MHz clocks in both bins
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The ECO only sizes, swaps thresholds, buffers and moves. Logic, ports, pins
# and their order and the outline are held against the base's final
# database. Of the power grid only the layers that carry no signal can be
# held here: V7, M8, V8 and M9. Its M1, M2, M3, M5 and M6 wiring shares layers
# with signal routes, so scripts/grid_frozen.tcl compares the supply nets'
# wires and vias on every layer instead (make fast).
[frozen]
start = "build/flow/work/results/asap7/bandolier_scc/base/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the 1.06 GHz bin is a timing ECO on the base's routed database, which freezes RTL, macros, pins and the power grid"

[timing]
max_slew_ns = 0.250

# outside drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan ports, and every port in scan shift, at 40% of their clock
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Equivalence constraints, each as in the base's configuration: the ECO adds
# none (Bandolier-SCC timing ECO for the 1.06 GHz bin, Equivalence). The
# comparison stays combinational because every register keeps its RTL name.

# Functional mode alone is compared: scan_en is held low, and the scan ports
# that the RTL declares but does not drive are left out of the outputs.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement, so only the layout has the shift path; scan_en = 0 is the functional mode's own case analysis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through the two-flop synchronizer of their own clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan shift keeps the synchronizers off the chains and adds no reset bypass"

# the register slave answers OKAY or SLVERR, never EXOKAY or DECERR
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "AXI4-Lite responses are OKAY (00) or SLVERR (10) only, so bit 0 of each is always 0"

[[allow]]
what = "unread_input"
names = ["axil_awprot", "axil_arprot"]
reason = "the register slave ignores the protection type, as the register description states"

[[allow]]
what = "unread_input"
names = ["axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]",
  "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]",
  "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]",
  "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]",
  "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "the writable registers (CONFIG and ERROR) have no bits above bit 8, so the upper write data and its byte strobes are not used"

[[allow]]
what = "unread_input"
names = ["wb_x[0]", "wb_x[1]"]
reason = "a write-back beat covers a group of four samples, so bits 1:0 of its x position are ignored"

# Register bits that synthesis removes. The RTL leaves them unknown until their
# first load, after which some never change, and some sum bits feed no
# comparison. They are absent from both netlists, so only the RTL comparison
# reads this entry.
[[retimed]]
registers = [
  "u_engine.buffer_count[0][0]", "u_engine.buffer_count[0][1]", "u_engine.buffer_count[0][2]", "u_engine.buffer_count[0][3]",
  "u_engine.buffer_count[1][0]", "u_engine.buffer_count[1][1]", "u_engine.buffer_count[1][2]", "u_engine.buffer_count[1][3]",
  "u_dispatch.u_unit_check.b_bottom[0]", "u_dispatch.u_unit_check.b_bottom[1]",
  "u_dispatch.u_unit_check.b_right[0]", "u_dispatch.u_unit_check.b_right[1]",
  "u_dispatch.u_unit_check.c_ref_bottom[0]", "u_dispatch.u_unit_check.c_ref_bottom[1]", "u_dispatch.u_unit_check.c_ref_bottom[2]",
  "u_dispatch.u_unit_check.c_ref_bottom[3]", "u_dispatch.u_unit_check.c_ref_bottom[4]", "u_dispatch.u_unit_check.c_ref_bottom[5]",
  "u_dispatch.u_unit_check.c_ref_bottom[15]",
  "u_dispatch.u_unit_check.c_ref_right[0]", "u_dispatch.u_unit_check.c_ref_right[1]", "u_dispatch.u_unit_check.c_ref_right[2]",
  "u_dispatch.u_unit_check.c_ref_right[3]", "u_dispatch.u_unit_check.c_ref_right[4]", "u_dispatch.u_unit_check.c_ref_right[5]",
  "u_dispatch.u_unit_check.c_ref_right[15]",
  "u_dispatch.u_unit_check.c_ref_left[0]", "u_dispatch.u_unit_check.c_ref_left[1]", "u_dispatch.u_unit_check.c_ref_left[2]",
  "u_dispatch.u_unit_check.c_ref_left[3]", "u_dispatch.u_unit_check.c_ref_left[4]", "u_dispatch.u_unit_check.c_ref_left[5]"]
reason = "synthesis ties the bits that every load sets to one value (the low four of buffer_count, the low two of b_bottom and b_right) to that value, and drops the reference sums' low six bits and sign bits, which the window comparisons do not read"
