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

[files]
synth = "build/lane/synth.v"
def = "build/lane/6_final.def"
gds = "build/lane/6_final.gds"
