include = "signoff/oilfish_sce.limits.toml"
design = "design.json"

[files]
synth = "build/oilfish_sce/results/1_synth.v"
odb = "build/oilfish_sce/results/6_final.odb"
gds = "build/oilfish_sce/results/6_final.gds"

# macros, with the project's own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
