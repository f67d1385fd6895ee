kind = "block"
kit = "asap7"
cells = 80000                  # ceiling, twice the 39,968 of the first synthesis at BEAMS = 8

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 4 mW per line buffer and 3 mW per other macro at 1.125 GHz, scaled to 1.28 GHz
macro_mw.fakeram7_2048x39 = 4.56
macro_mw.fakeregfile_128x64 = 3.42
macro_mw.fakeram_32x46 = 3.42
macro_mw.fakeregfile_64x64 = 3.42
macro_mw.fakeram7_128x64 = 3.42
macro_mw.fakeram_256x64 = 3.42

# CLOCKS
# Release 2.0 grade: clk_f 1.28 GHz, clk_h and clk_q divided by 2 and 4
[[timing.clock]]
name = ["clk_f"]
modes = ["func"]
period_ns = 0.78125
uncertainty_ns = [0.008, 0.0234375]

[[timing.clock]]
name = ["clk_h"]
modes = ["func"]
period_ns = 1.5625
uncertainty_ns = [0.008, 0.046875]

[[timing.clock]]
name = ["clk_q"]
modes = ["func"]
period_ns = 3.125
uncertainty_ns = [0.008, 0.09375]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORTS
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["fire_*"]
modes = ["func"]
input_ns = [0.0, 1.95]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["div_sync"]
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["env_*"]
modes = ["func"]
output_ns = [0.0, 1.8]
load_ff = 10.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# BENCH GOALS
[[goal]]
figure = "bench_envelope_rate_pct"
min = 100                      # BEAMS = 8: eight beams per eight clk_q cycles

# OUTLINE
# 3:2 core at 52% utilization with scan, from the frozen RTL's cell area;
# kept by the faster grade as a drop-in
[[goal]]
figure = "die_area_um2"
min = 32680
max = 32700

[[goal]]
figure = "bench_max_excess_latency_f"
max = 400

[[goal]]
figure = "excess_latency_spread_f"
value = "bench_max_excess_latency_f - bench_min_excess_latency_f"
max = 0

# STATIC DROP
# The chip's 3% per rail less the top's release 1.1 share grown with the
# slice's current at 1.28 GHz: 2.25% on VDD. The figure is the worse rail's;
# the specification holds VSS to 1.60%.
[[goal]]
figure = "ir_drop_pct"
max = 2.25
