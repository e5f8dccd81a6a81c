include = "signoff/txffe.limits.toml"
design = "design.json"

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
lef = "build/lane/txffe_lane.lef"
gds = "build/lane/txffe_lane.gds"
lib = { slow = "build/lane/txffe_lane_slow.lib", typical = "build/lane/txffe_lane_typical.lib", fast = "build/lane/txffe_lane_fast.lib" }

[[mode]]
name = "func"
sdc = "constraints/txffe_func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/txffe_shift.sdc"

[files]
synth = "build/txffe/synth.v"
def = "build/txffe/6_final.def"
gds = "build/txffe/6_final.gds"
