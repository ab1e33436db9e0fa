include = ["signoff/isu.limits.toml", "signoff/isu_layout.toml"]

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

[[fault]]
patch = "tests/faults/rename_cut_after_branch.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/checkpoint_whole_group.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/packet_after_branch.patch"
fails = "bench"