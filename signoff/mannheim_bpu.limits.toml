# Mannheim-BPU limits

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 48,000 instances,
# because synthesis settings alone move the count by about half
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the static drop
[power]
macro_mw = { fakeram_256x64 = 1.2, fakeram_256x128 = 2.0, fakeram7_64x256 = 1.6 }

# Core clock, 850 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan shift clock, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Fetch request
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.470]

# Update channel
[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]

# Back-end redirect
[[timing.port]]
name = ["redir_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]

# Fast answer
[[timing.port]]
name = ["fast_*"]
modes = ["func"]
output_ns = [0.0, 0.530]

# Tagged answer
[[timing.port]]
name = ["tage_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

# Reset and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Fetch unit's driver and load, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput: three lookups in four cycles with an update every eight
[[goal]]
figure = "bench_lookup_rate"
min = 0.75

[[goal]]
figure = "bench_fewest_lookups_in_4"
min = 3

# Fixed latencies in cycles after the request is accepted
[[goal]]
figure = "bench_max_fast_latency"
max = 4

[[goal]]
figure = "bench_max_tage_latency"
max = 5

# Outline fixed at RTL freeze: 2:1 core at 52% starting utilization
# Die 257.58 x 130.95 um (core 253.26 x 126.63 um); the bounds allow less than one site column of change.
[[goal]]
figure = "die_area_um2"
min = 33725
max = 33735
