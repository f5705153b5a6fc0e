kind = "block"
kit = "asap7"
cells = 38000                          # twice the 19,000 estimate

[timing]
max_delay_ns = 0.8888

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888                     # 1.125 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                       # 100 MHz scan shift
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 0.5                      # partition's share of 3%; the top has 2.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# OUTLINE
[[goal]]
figure = "die_area_um2"                # starting utilization 58%: about 2,800 um2
max = 2860
