include = "signoff/isu.limits.toml"
design = "design.json"

# the layout build, which a trial layout may replace: -D flow=build/NAME
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/isu.v"
def = "$flow/final/isu.def"
gds = "$flow/final/isu.gds"

# the M7 stack: the kit's technology LEF less M8, M9, V7 and V8, built by make setup
[platform]
lef = ["build/kit/asap7_tech_m7.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]

# the kit's views with their power groups removed, so that each SRAM counts the 1 mW of the limits alone
[[macro]]
name = "fakeram_32x46"
lib = { typical = "build/kit/fakeram_32x46.lib" }
model = ["models/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_32x46"
lib = { typical = "build/kit/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

# the stack ends at M7, so no shape may lie on V7, M8, V8, M9 or V9
[decks]
own = ["signoff/decks/no_upper_metal.drc"]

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
