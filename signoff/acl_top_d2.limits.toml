kind = "block"
kit = "asap7"
cells = 24000                          # top's own cells, twice the 12,000 estimate

[timing]
max_delay_ns = 0.8888                  # ring crossings and asynchronous resets, one core period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888                     # 1.125 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0                        # 250 MHz, asynchronous to clk
uncertainty_ns = [0.12, 0.12]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.12, 0.12]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                       # 100 MHz scan shift
uncertainty_ns = [0.008, 0.025]

# PORTS
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]                # key link
output_ns = [0.0, 0.400]               # result and key_ready
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[limits]
ir_drop_pct = 2.5                      # top's share of 3%; each partition has 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# GOALS
[[goal]]
figure = "bench_lookup_mlps"           # FIGURE lookup_mlps from the workload run
min = 1050

[[goal]]
figure = "bench_latency_cycles"        # FIGURE latency_cycles, accepting edge to result
max = 14

# OUTLINE
[[goal]]
figure = "die_area_um2"                # D2 compact outline near 3:2; A0 die 119,451 um2
max = 93000
