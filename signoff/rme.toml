include = "signoff/rme.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/rme/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rme/base/6_final.odb"
gds = "build/flow/results/asap7/rme/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]
