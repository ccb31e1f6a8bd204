# Ameland-D2D at 1.6 GHz
include = ["signoff/ameland_d2d_1600.limits.toml", "signoff/ameland_d2d.common.toml", "signoff/feed_points.toml"]

# The bench runs at 624.97 ps, 48 ppm below the grade's 625.0 ps. Its tx clock is exactly 1.0 ns, so at exactly
# 625.0 ps eight core edges fall on every five tx edges and the order of core and tx edges never changes; the
# slightly shorter period walks the phase between them through every order, and is slightly stricter.
design = "design_1600.json"

# the shift mode's timing audit of this size needs more than the default time
patience = 8

[files]
synth = "build/1600/synth/ameland_d2d.v"
def = "build/1600/final/ameland_d2d.def"
gds = "build/1600/final/ameland_d2d.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ameland_d2d_func.sdc"]
vars = { CORE_GRADE = "1600" }

[[mode]]
name = "shift"
sdc = ["constraints/ameland_d2d_shift.sdc"]

# the block's share of the static drop per rail: of the requirements' 3%, the die grid takes 1%
# (specification, section Power grid)
[[goal]]
figure = "ir_drop_pct"
max = 2.0
