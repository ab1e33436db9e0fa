# a metal-only ECO of release 1.2 at 800 MHz: the ECO's layout against the release's database
include = ["signoff/isu.limits.toml", "signoff/isu_layout.toml", "signoff/eco.toml"]

# the ECO's patched copy of the design, with its netlist synthesised from the patched RTL
design = "$flow/src/design.json"

[files]
synth = "$flow/synth/isu.v"
def = "$flow/final/isu.def"
gds = "$flow/final/isu.gds"

# -D flow=build/eco_NAME names the ECO's build, -D release=build/NAME the released layout
[vars]
flow = "build/eco_error_mask"
release = "build/flow_1.2"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the ECO's hand-off views, committed under views/error_mask, are those of the ECO's layout
[[rebuilt]]
committed = "views/error_mask/isu.lef"
built = "$flow/handoff/isu.lef"

[[rebuilt]]
committed = "views/error_mask/isu_SS.lib"
built = "$flow/handoff/isu_SS.lib"

[[rebuilt]]
committed = "views/error_mask/isu_FF.lib"
built = "$flow/handoff/isu_FF.lib"
