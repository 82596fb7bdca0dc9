# ------------------------------------------------------------------
# bfd_engine.limits.toml: engine partition sign-off limits
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling at twice the 24,000-cell estimate
cells = 48000

[limits]
# Engine share of the 3% static drop, the top holds the rest
ir_drop_pct = 1.8

[routing]
top_layer = "M6"

[power]
# Memory power estimates from the specification, in mW
macro_mw.fakeram_256x128    = 5.0
macro_mw.fakeram_256x64     = 3.0
macro_mw.fakeregfile_128x64 = 2.5

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------

# 112.32 x 172.8 um, from 50% utilization of cells, scan and memories
# at the first synthesis
[[goal]]
figure = "die_area_um2"
max    = 19409
