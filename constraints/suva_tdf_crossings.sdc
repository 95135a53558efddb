# Crossings between the core and APB clocks

# Bound the APB handshake to one core period
# The request, acknowledge and reset status cross on two-flop synchronizers, and the address and
# data beside them are held until the handshake completes, so each crossing only has to arrive
# within one core period, and hold does not apply between the unrelated clocks.
set_max_delay 640 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay 640 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
