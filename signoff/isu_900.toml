include = ["signoff/isu_900.limits.toml", "signoff/isu_layout.toml"]

design = "design.json"

[files]
synth = "$flow/synth/isu.v"
def = "$flow/final/isu.def"
gds = "$flow/final/isu.gds"

# the layout build, which a trial layout may replace: -D flow=build/NAME
[vars]
flow = "build/flow"

# the 900 MHz grade reads the same constraints with clk_core at 1111 ps; each port
# budget is the same share of the period as at 800 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the workload runs clk_core at the grade's period, so that power and drop are those of 900 MHz
[power]
workload = "test=workload +period_ns=1.111"
