kind = "block"
kit = "asap7"
cells = 46000                          # twice the 23,000 estimate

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

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 2.0

# OUTLINE
[[goal]]
figure = "die_area_um2"                # D2 compact outline; A0 slice 17,666 um2
max = 14500
