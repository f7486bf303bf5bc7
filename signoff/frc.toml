include = ["signoff/frc.limits.toml", "signoff/$variant.toml"]
name = "frc-$variant"
design = "design.json"
patience = 3

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/frc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]
