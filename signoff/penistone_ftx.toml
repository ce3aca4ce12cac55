include = "signoff/penistone_ftx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/penistone_ftx.v"
def = "build/flow/final/penistone_ftx.def"
gds = "build/flow/final/penistone_ftx.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
