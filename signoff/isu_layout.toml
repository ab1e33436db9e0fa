# the implementation that both speed grades, isu (800 MHz) and isu_900 (900 MHz), and their ECOs
# share: the M7 stack, the SRAMs and the scan ports. Each level names its design and files, since
# an ECO signs off a patched copy of the design with its own netlist.

# the M7 stack: the kit's technology LEF less M8, M9, V7 and V8, built by make setup
[platform]
lef = ["build/kit/asap7_tech_m7.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]

# the kit's views with their power groups removed, so that each SRAM counts
# the power that its level's limits give it (1 mW at 800 MHz, 1.125 mW at 900 MHz) alone
[[macro]]
name = "fakeram_32x46"
lib = { typical = "build/kit/fakeram_32x46.lib" }
model = ["models/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_32x46"
lib = { typical = "build/kit/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

# the stack ends at M7, so no shape may lie on V7, M8, V8, M9 or V9
[decks]
own = ["signoff/decks/no_upper_metal.drc"]
