# isu: rename and issue unit, the specification's limits

kind = "block"
kit = "asap7"

# planned size about 50,000 instances; this is the ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# each SRAM macro is taken at 1 mW for the static drop, added to its view's own power
[power]
macro_mw = { fakeram_32x46 = 1.0, fakeregfile_32x46 = 1.0 }

# clocks: clk_core is 800 MHz in func and the 100 MHz shift clock in shift
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# func ports, budgets against the mean clock arrival at the registers
[[timing.port]]
name = "dec_ready"
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "dec*"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "res*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "ret*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "br_*"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "iss*"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "err_*"
modes = ["func"]
output_ns = [0.0, 0.44]

# reset and scan ports in func: half the period
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# shift: 40% of the shift period on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# outside drivers and loads
[[timing.port]]
name = "clk_core"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# outline: 2:1 with the long edge south
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.995
max = 2.005

# outline fixed at RTL freeze: 203.04 x 101.52 um, 46% starting utilization
[[goal]]
figure = "die_area_um2"
min = 20610.0
max = 20615.0

# throughput, from the workload run of the testbench
[[goal]]
figure = "bench_renamed_per_100_cycles"
min = 400

[[goal]]
figure = "bench_issued_per_100_cycles"
min = 400

# latencies, worst over every run that prints them
[[goal]]
figure = "bench_max_decode_to_issue_cycles"
max = 7

[[goal]]
figure = "bench_max_dependent_issue_gap_cycles"
max = 1

[[goal]]
figure = "bench_min_dependent_issue_gap_cycles"
min = 1

[[goal]]
figure = "bench_max_mispredict_to_rename_cycles"
max = 5
