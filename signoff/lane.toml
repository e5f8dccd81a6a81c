include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[[macro]]
name = "fakeregfile_128x64"
model = "models/fakeregfile_128x64.v"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"

[[macro]]
name = "fakeram_32x46"
model = "models/fakeram_32x46.v"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_32x46.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_32x46.lib"

[[mode]]
name = "func"
sdc = "constraints/lane_func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/lane_shift.sdc"

# the lane's budgets, derived from the top's in the specification (Sizes and margins)
[[timing.port]]
name = "clk_tx"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "host_sym*"
input_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "west_sym_in*"
input_ns = [0.0, 0.49]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "east_sym_in*"
input_ns = [0.0, 0.49]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "reg_*"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rpt_*"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "edge_*"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "dac_code*"
output_ns = [0.0, 0.47]
load_ff = 4

[[timing.port]]
name = "west_sym_out*"
output_ns = [0.0, 0.49]
load_ff = 4

[[timing.port]]
name = "east_sym_out*"
output_ns = [0.0, 0.49]
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["reg_data*"]
reason = "reserved bits of the register data bus; only the defined fields of the lane registers are decoded"

# the integrator's view as released in 1.0
[frozen]
start = "signoff/frozen/lane-1.0.def"
keep = ["pins", "pin_order", "outline"]

# Revision B: the standard cells' power at the locked workload at most 90% of release 1.2's,
# 18.83 mW by the recorded run of lane_eco1 (power less its macro part)
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 16.94

[files]
synth = "build/lane/synth.v"
def = "build/lane/6_final.def"
gds = "build/lane/6_final.gds"

# the guard band of both grades (specification, Revision B, Targets, and 112G grade, Closure): setup
# at SS at least +10 ps and hold at FF at least +5 ps, in both modes; the other corners are held to 0
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005
