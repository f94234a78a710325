# Trancoso-TMU, hardened flat as one level, 133 MHz grade of the same layout
include = ["signoff/trancoso_tmu_133.limits.toml", "signoff/trancoso_tmu_common.toml"]
design = "design_133.json"

# modes

[[mode]]
name = "func"
sdc = ["constraints/func_133.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
