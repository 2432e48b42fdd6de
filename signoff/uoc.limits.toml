# libreville-uoc: micro-op cache and decode front end, flat in ASAP7
kind = "block"
kit = "asap7"
cells = 104000                 # a ceiling: twice the planned 52,000

[limits]
ir_drop_pct = 2.5              # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power.macro_mw]
fakeram_256x64 = 1.8           # op-slot macro, for IR analysis
fakeram7_64x256 = 2.4          # tag macro, for IR analysis

# CLOCKS
# The core clock is 937.5 MHz in the functional and BIST modes; the ring clock is 200 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.06667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.032]

# Scan shifts every clock at 100 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# PORT BUDGETS
# Each side's budget holds in both directions on that side.
[[timing.port]]
name = ["fetch_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["uop_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["redirect_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.580]

# Ring and scan on the south edge take half of their clock's period each way, and so does every port in scan shift.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT, LATENCY AND BIST
[[goal]]
figure = "bench_hit_ops_per_cycle"       # sustained hits, rename always ready
min = 6.0

[[goal]]
figure = "bench_max_hit_latency_cycles"  # redirect sampled to its first op at the rename port
max = 6

[[goal]]
figure = "bench_max_bist_cycles"         # March C- on all 18 macros, over the ring
max = 8000

# OUTLINE
# The 2:1 outline at 52% starting utilization of the frozen RTL, with the 2.16 um margin on each side.
[[goal]]
figure = "die_area_um2"
max = 46710
