include = ["signoff/isu.limits.toml", "signoff/isu_layout.toml"]

design = "design.json"

[files]
synth = "$flow/synth/isu.v"
def = "$flow/final/isu.def"
gds = "$flow/final/isu.gds"

# the layout build, which a trial layout may replace: -D flow=build/NAME
[vars]
flow = "build/flow"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the committed hand-off views are those of the signed-off layout
[[rebuilt]]
committed = "views/isu.lef"
built = "build/handoff/isu.lef"

[[rebuilt]]
committed = "views/isu_SS.lib"
built = "build/handoff/isu_SS.lib"

[[rebuilt]]
committed = "views/isu_FF.lib"
built = "build/handoff/isu_FF.lib"

# each serious review finding whose fix is a local rule of the RTL: the fix taken out must fail the testbench
[[fault]]
patch = "tests/faults/free_list_no_lap.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dispatch_keeps_spec.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/issue_extra_stage.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dec_ready_late_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/branch_own_epoch.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_release_port.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/select_by_entry.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_lane_mask.patch"
fails = "bench"
