# t2_comb_demap_pb1024: the specification's limits for sign-off of the derivative whose pair buffer
# holds 1024 pairs in five two-port 1024x32 SRAMs. Every limit but the outline is the 512-pair block's.
# Core clock 120 MHz, register-ring clock 20 MHz (asynchronous), scan shift 25 MHz.
# Port budgets count from the mean clock arrival at the registers.

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # planned cells, twice the estimate of about 32,000; synthesis may reach 1.5 times this

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2" # grid on Metal5, TopMetal1 and TopMetal2

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Clocks, scan shift: every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# West edge: the estimator's pair stream
[[timing.port]]
name = "cin_*"
modes = ["func"]
input_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ein_*"
modes = ["func"]
input_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

# West edge: the deinterleaver's return stream, routed from the far side
[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

# East edge: combined cells to the deinterleaver, LLRs to the LDPC decoder
[[timing.port]]
name = "cmb_*"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "llr_*"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# North edge: the register ring, on ring_clk
[[timing.port]]
name = "ring_si"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_upd"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_so"
modes = ["func"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Every other port in functional mode that the SDC times (scan ports among them):
# held to the core-clock budgets of the data ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift: every port against the 40 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Latency: fixed, and the same for every beat
[[goal]]
figure = "bench_comb_latency_max"    # completing beat to the pair's second combined cell, cycles
max = 12

[[goal]]
figure = "comb_latency_spread"
value = "bench_comb_latency_max - bench_comb_latency_min"
max = 0

[[goal]]
figure = "bench_demap_latency_max"   # completing beat to the rotated symbol's LLRs, cycles
max = 16

[[goal]]
figure = "demap_latency_spread"
value = "bench_demap_latency_max - bench_demap_latency_min"
max = 0

[[goal]]
figure = "bench_demap_last_latency"  # a block's last cell to its last symbol's LLRs, cycles
max = 16

# Throughput at full load, at 120 MHz
[[goal]]
figure = "bench_comb_mcell_s"        # combined cells per microsecond
min = 119.0

[[goal]]
figure = "bench_demap_msym_s"        # rotated symbols demapped per microsecond
min = 119.0

# Outline: the die that 53 % utilisation gives with five 1024x32 SRAMs (5 x 264,167 um2) and the 512-pair
# block's standard cells, twice as wide as tall (about 2890 x 1445 um)
[[goal]]
figure = "die_area_um2"
max = 4180000
