# isu_900: the rename and issue unit at the 900 MHz speed grade, the specification's limits
# clk_core stays an eighth of the memory transfer rate, so the DDR5-7200 grade runs it at 900 MHz.
# The RTL, outline, SRAMs, pins and shift mode are those of isu. Each func port keeps the share of
# the period that it has at 800 MHz, because its neighbours on the same clock speed up with it.

kind = "block"
kit = "asap7"

# planned size about 50,000 instances; this is the ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# each SRAM is taken at 1 mW at 800 MHz for the static drop, so at 1.125 mW at 900 MHz
[power]
macro_mw = { fakeram_32x46 = 1.125, fakeregfile_32x46 = 1.125 }

# clocks: clk_core is 900 MHz in func and the 100 MHz shift clock in shift
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# func ports, as shares of the period, against the mean clock arrival at the registers
# (560, 625, 500 and 440 ps of the 1.25 ns period are 44.8, 50, 40 and 35.2%)
[[timing.port]]
name = "dec_ready"
modes = ["func"]
output_pct = [0.0, 44.8]

[[timing.port]]
name = "dec*"
modes = ["func"]
input_pct = [0.0, 44.8]

[[timing.port]]
name = "res*"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "ret*"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "br_*"
modes = ["func"]
input_pct = [0.0, 44.8]

[[timing.port]]
name = "iss*"
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "err_*"
modes = ["func"]
output_pct = [0.0, 35.2]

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

# outline of isu, fixed at its RTL freeze: 203.04 x 101.52 um
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.995
max = 2.005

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

# latencies in cycles, worst over every run that prints them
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
