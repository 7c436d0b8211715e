# Samosa-DET top level: spine logic, eight R SRAMs and the path tiles
kind = "block"
kit = "asap7"

# planned 18,000 cells of its own; ceiling at twice the estimate
cells = 36000

# top share of the 3% static drop; each tile holds the other 1%
[limits]
ir_drop_pct = 2.0

# the top routes on M7 at most; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each 256x64 SRAM is taken at 1.5 mW
[power]
macro_mw.fakeram_256x64 = 1.5

# core clock, 900 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# register-port clock, 200 MHz, asynchronous to clk
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# vector stream from the QR engine across the die
[[timing.port]]
name = "vec_*"
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]

# R write stream
[[timing.port]]
name = "rmat_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# LLR stream to the LDPC decoder
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# register port on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# one vector every eight cycles, from the sustained workload run
[[goal]]
figure = "bench_cycles_per_vector"
max = 8.0

# worst vector, accepting edge to last LLR word, without backpressure
[[goal]]
figure = "bench_latency_cycles"
max = 56

# outline at RTL freeze: sixteen tiles in two rows, channels no wider than 10 um
# (749.088 x 197.640 um)
[[goal]]
figure = "die_area_um2"
max = 148050
