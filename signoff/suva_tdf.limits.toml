# SUVA-TDF top level, as specified

kind = "block"
kit = "asap7"

# planned size ceiling, twice the spine's 35,000-cell estimate
cells = 70000

# top share of the 3% static drop
[limits]
ir_drop_pct = 2.4

# top signals M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# crossings between core and APB within one core period
[timing]
max_delay_ns = 0.640

# core clock, 1.5625 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.640
uncertainty_ns = [0.008, 0.020]

# APB4, 100 MHz, asynchronous to the core
[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# PHY receive and retry, abutting PHYs
[[timing.port]]
name = ["phy*"]
modes = ["func"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# drain port to the HBM controller
[[timing.port]]
name = ["drain_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# APB4 and interrupt
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# clock, reset and test ports
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained link throughput, lowest link, workload run
[[goal]]
figure = "bench_accepted_blocks_per_cycle"
min = 4.0

# drain read latency, worst bank, workload run
[[goal]]
figure = "bench_drain_latency_cycles"
max = 9

# drain read latency equal for all four banks
[[goal]]
figure = "bench_drain_latency_spread_cycles"
max = 0

# failed frame's last block to its retry request, no lane skew
[[goal]]
figure = "bench_retry_latency_cycles"
max = 15
