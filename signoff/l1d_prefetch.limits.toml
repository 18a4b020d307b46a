kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 2.0               # this partition's share of the 3% static drop per rail, which it shares with the core

[routing]
top_layer = "M7"                # the core owns M8 and M9 over the partition
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.176            # crossings and asynchronous inputs, one core clock period

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176               # 0.85 GHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5                 # 400 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["commit*"]
modes = ["func"]
input_ns = [0.0, 0.650]         # the retire unit is far away

[[timing.port]]
name = ["demand*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["l1_*"]
modes = ["func"]
input_ns = [0.0, 0.470]         # probe and promote, the neighbour in the notch
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# EVERY OTHER PORT, AND EVERY PORT IN SHIFT MODE
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# OUTLINE AT RTL FREEZE
# Bounding box of the L: the frozen RTL at 52% of the L, with the north-east
# third of the box notched (about 212.6 um square, notch 122.8 um square).
[[goal]]
figure = "die_area_um2"
max = 45300

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_search_per_cycle"
min = 2.0

[[goal]]
figure = "bench_probe_per_cycle"
min = 1.0

[[goal]]
figure = "bench_commit_to_probe_cycles"
max = 6

[[goal]]
figure = "bench_demand_to_hit_cycles"
max = 3
