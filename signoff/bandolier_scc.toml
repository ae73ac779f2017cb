include = ["signoff/bandolier_scc.limits.toml", "signoff/coverage.toml", "signoff/power.toml"]
design = "design.json"

# about 120,000 instances after routing: every tool gets three times its usual time
patience = 3

# the register clock is derived from the core clock with a fixed phase
related_clocks = [["clk", "reg_clk"]]

# the flow variant whose final database is judged (signoff run ... -D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/work/results/asap7/bandolier_scc/base/1_2_yosys.v"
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
