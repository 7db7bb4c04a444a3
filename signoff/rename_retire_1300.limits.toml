# rename and retire partition, 1.3 GHz speed grade: the specification's limits
# with the core clock at 1.3 GHz at SS, 0.63 V, 100 C, and the core-clock port
# budgets scaled with the period (12/13), so that each side of an interface keeps
# its share of the cycle
kind = "block"
kit = "asap7"

# the requirements' planned size of about 85,000 cells
cells = 85000

[limits]
# 3% of the supply at 1.25 times full-load power; static drop is linear in current,
# so the limit at the full-load workload's own power is 3 / 1.25
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 1.8 mW for a macro accessed in every cycle at 1.2 GHz, so 1.95 mW at 1.3 GHz;
# every macro is read and written in every cycle of the full-load workload (estimate)
macro_mw.fakeregfile_64x64 = 1.95

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7692
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# functional port budgets by interface, 12/13 of those at 1.2 GHz
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.346]
output_ns = [0.0, 0.346]

[[timing.port]]
name = ["dis_*"]
modes = ["func"]
input_ns = [0.0, 0.309]
output_ns = [0.0, 0.309]

[[timing.port]]
name = ["exe_*"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["cmt_*"]
modes = ["func"]
output_ns = [0.0, 0.388]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# neighbouring partitions: a mid-size driver, and a pin with about 25 um of wire
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_rename_uops_per_cycle"
min = 7.95

[[goal]]
figure = "bench_retire_uops_per_cycle"
min = 7.95

[[goal]]
figure = "bench_walk_rows_per_cycle"
min = 1.0

# the core's floorplan keeps the partition's outline: core 194.40 x 121.50 um,
# die 198.72 x 125.82 um
[[goal]]
figure = "die_area_um2"
max = 25003

# full-load power of the 1.2 GHz block (69.66 mW with the macro estimate) scaled
# with the clock to 75.5 mW, and 5% more for the sizing that the faster clock needs
[[goal]]
figure = "power_mw"
max = 79.0
