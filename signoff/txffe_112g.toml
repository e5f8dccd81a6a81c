include = "signoff/txffe_112g.limits.toml"
design = "build/designs/txffe_112g.json"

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

[[macro]]
name = "txffe_lane"
lef = "build/lane_112g/txffe_lane.lef"
gds = "build/lane_112g/txffe_lane.gds"
lib = { slow = "build/lane_112g/txffe_lane_slow.lib", typical = "build/lane_112g/txffe_lane_typical.lib", fast = "build/lane_112g/txffe_lane_fast.lib" }

[[mode]]
name = "func"
sdc = "constraints/txffe_112g_func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/txffe_112g_shift.sdc"

# in shift the functional ports keep their functional budgets; drivers and loads are the specification's
[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "host_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 0.330]
load_ff = 4

[[timing.port]]
name = "dac_*"
load_ff = 4

[[timing.port]]
name = "bc_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "bc_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_ready"
modes = ["shift"]
output_ns = [0.0, 2.2]
load_ff = 10

[[timing.port]]
name = "cfg_ready"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and each domain's chain is stitched after global placement; the lanes' chains pass through the lane partitions"

[[crossing]]
scheme = "reset"
from = ["rst_tx_n", "rst_bc_n", "rst_cfg_n"]
reason = "port resets, asserted asynchronously and released through two-stage reset synchronizers; each FIFO half synchronizes both port resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_bc_fifo.u_core.rd_gray", "u_bc_fifo.u_core.wr_gray", "u_cfg_fifo.u_core.rd_gray", "u_cfg_fifo.u_core.wr_gray", "u_bc_fifo.u_core.u_rd_own_reset.stage2", "u_bc_fifo.u_core.u_rd_partner_reset.stage2", "u_bc_fifo.u_core.u_wr_own_reset.stage2", "u_bc_fifo.u_core.u_wr_partner_reset.stage2", "u_cfg_fifo.u_core.u_rd_own_reset.stage2", "u_cfg_fifo.u_core.u_rd_partner_reset.stage2", "u_cfg_fifo.u_core.u_wr_own_reset.stage2", "u_cfg_fifo.u_core.u_wr_partner_reset.stage2"]
reason = "Gray-coded FIFO pointers, and each FIFO half's reset level for its partner, through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_bc_fifo.u_core.storage", "u_cfg_fifo.u_core.storage"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# the integrator's view as released in 1.0
[frozen]
start = "signoff/frozen/txffe-1.0.def"
keep = ["pins", "pin_order", "outline"]

[files]
synth = "build/txffe_112g/synth.v"
def = "build/txffe_112g/6_final.def"
gds = "build/txffe_112g/6_final.gds"

# The 112G grade's func constraints drop the scan inputs' setup, so they count as asynchronous here.
# With scan_en at 0 they reach only the scan input of each chain's first flop, which is deselected;
# make scan-exception-112g and scan-exception-final-112g show on the routed, stitched netlists that
# random scan inputs leave every code as it is.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane_*.scan_in"]
modes = ["func"]
reason = "scan inputs carry no data in func: scan_en at 0 deselects the scan input of every chain's first flop (integration notes, Scan ports in func)"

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
