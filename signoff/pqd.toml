include = "signoff/pqd.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pqd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pqd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pqd_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]
