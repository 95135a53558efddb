# SUVA-TDF link partition, as specified

kind = "block"
kit = "asap7"

# planned size ceiling, twice the 65,000-cell estimate
cells = 130000

# partition share of the 3% static drop
[limits]
ir_drop_pct = 0.6

# partition layers M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# estimated SRAM power
[power]
macro_mw = { fakeram_256x128 = 8.0, fakeram_256x64 = 5.0, fakeregfile_64x64 = 4.0 }

# core clock, 1.5625 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.640
uncertainty_ns = [0.008, 0.020]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]
