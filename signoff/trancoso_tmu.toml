# Trancoso-TMU, hardened flat as one level, 120 MHz grade
include = ["signoff/trancoso_tmu.limits.toml", "signoff/trancoso_tmu_common.toml"]
design = "design.json"

# modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
