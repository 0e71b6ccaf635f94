# top level: distributor, walkers, crossbar and eight tpa_bank partitions
kind = "block"
kit = "asap7"

# ceiling: twice the top's own 16,000-cell estimate
cells = 32000

[limits]
# 2% per rail shared between levels: 1.4% here, 0.6% in each partition
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "tess_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "tri*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained workload at the planned queue depth; raised to the measured figure at RTL freeze
[[goal]]
figure = "bench_triangles_per_cycle"
min = 2.75

# worst bank, without contention
[[goal]]
figure = "bench_req_to_data_max_cycles"
max = 9

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 0.8
max = 1.25
