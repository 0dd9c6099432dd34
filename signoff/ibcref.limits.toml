# Reference store limits
kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 instances
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeregfile_64x64 = 0.8
macro_mw.fakeram7_64x28 = 0.3

[timing]
# bound on clock crossings and asynchronous resets
max_delay_ns = 1.0

# core clock, 1.0 GHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# reconstruction clock, 750 MHz
[[timing.clock]]
name = ["clk_recon"]
modes = ["func"]
period_ns = 1.333
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# reconstruction stream, rc_tready included
[[timing.port]]
name = ["rc_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# fetch request and request ready
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# residency map
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.500]
load_ff = 4.0

# reference block and palette restore
[[timing.port]]
name = ["ref_*", "pal_*"]
modes = ["func"]
output_ns = [0.0, 0.400]
load_ff = 4.0

# scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# clocks, resets and scan ports
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# fixed fetch latency
[[goal]]
figure = "bench_fetch_latency"
max = 18

# fetch interval, tiles of three lines or fewer
[[goal]]
figure = "bench_fetch_interval_compressible"
max = 3.0

# fetch interval, incompressible tiles
[[goal]]
figure = "bench_fetch_interval_incompressible"
max = 7.0

# outline at RTL freeze, 52% starting utilization and 1.4 aspect (die about 179.2 x 249.2 um)
[[goal]]
figure = "die_area_um2"
min = 44600
max = 44700
