# Ameland-D2D at 1.475 GHz
include = ["signoff/ameland_d2d.limits.toml", "signoff/ameland_d2d.common.toml", "signoff/feed_points.toml"]
design = "design.json"

# the shift mode's timing audit of this size needs more than the default time
patience = 8

[files]
synth = "build/synth/ameland_d2d.v"
def = "build/final/ameland_d2d.def"
gds = "build/final/ameland_d2d.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ameland_d2d_func.sdc"]
vars = { CORE_GRADE = "1475" }

[[mode]]
name = "shift"
sdc = ["constraints/ameland_d2d_shift.sdc"]

# the block's share of the static drop per rail: of the requirements' 3%, the die grid takes 1%
# (specification, section Power grid)
[[goal]]
figure = "ir_drop_pct"
max = 2.0
