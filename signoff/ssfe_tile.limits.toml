# SSFE path tile, hardened once and placed at every tile position of the top
kind = "block"
kit = "asap7"

# planned 20,000 cells; ceiling at twice the estimate
cells = 40000

# tile share of the 3% static drop; the top holds the other 2%
[limits]
ir_drop_pct = 1.0

# tiles route on M1 to M6 and keep M7 free for the top
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 900 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: core at 58% utilization of the synthesized scan cells, 1.6:1
# (81.648 x 51.840 um)
[[goal]]
figure = "die_area_um2"
max = 4233
