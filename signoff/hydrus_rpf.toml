include = "signoff/hydrus_rpf.limits.toml"
design = "design.json"

[files]
synth = "build/hydrus_rpf/synth/hydrus_rpf.v"
odb = "build/hydrus_rpf/final/hydrus_rpf.odb"
gds = "build/hydrus_rpf/final/hydrus_rpf.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/hydrus_rpf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hydrus_rpf_shift.sdc"]
