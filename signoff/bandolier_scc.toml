include = ["signoff/bandolier_scc.limits.toml", "signoff/coverage.toml", "signoff/power.toml"]
design = "design.json"

# about 120,000 instances after routing: every tool gets three times its usual time
patience = 3

# the register clock is derived from the core clock with a fixed phase
related_clocks = [["clk", "reg_clk"]]

# the flow variant whose final database is judged (signoff run ... -D variant=NAME)
[vars]
variant = "base"

# The base's last stage adds the RTL ECO (eco/) to a layout of the RTL
# without it, so the final netlist is proved against the netlist synthesized
# from the RTL as it stands (the flow's variant rtl).
[files]
synth = "build/flow/work/results/asap7/bandolier_scc/rtl/1_2_yosys.v"
odb = "build/flow/work/results/asap7/bandolier_scc/$variant/6_final.odb"
gds = "build/flow/work/results/asap7/bandolier_scc/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"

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
# comparison.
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
