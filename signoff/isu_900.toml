include = ["signoff/isu_900.limits.toml", "signoff/isu_layout.toml"]

design = "design.json"

[files]
synth = "$flow/synth/isu.v"
def = "$flow/final/isu.def"
gds = "$flow/final/isu.gds"

# the layout build, which a trial layout may replace: -D flow=build/NAME, and release 1.2's build,
# the start of the frozen footprint
[vars]
flow = "build/flow"
base = "build/flow_1.2"

# release 1.5 is built again from the RTL on release 1.2's floorplan and replaces it in the chip:
# against release 1.2's DEF, the pins' shapes, their edges and order, and the die and core stay.
# Every cell may move, so nothing else is kept. -D base=build/NAME names release 1.2's build.
[frozen]
start = "$base/final/isu.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.5 is a drop-in replacement for releases 1.2 to 1.4 in the chip: the same outline, pins and pin order, with every cell placed again"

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
