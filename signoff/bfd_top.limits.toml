# ------------------------------------------------------------------
# bfd_top.limits.toml: top level sign-off limits
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling at twice the 11,000-cell estimate
cells = 22000

[limits]
# Top share of the 3% static drop, the engines hold the rest
ir_drop_pct = 1.2

[routing]
top_layer = "M7"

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
# Ports
# ------------------------------------------------------------------

# Ingress, beside the flash channel datapath
[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Egress, to the min-sum decoder across the die
[[timing.port]]
name      = "out_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Register ring
[[timing.port]]
name      = "ring_in*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "ring_out*"
modes     = ["func"]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Scan shift, from the tester
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

# 1,024 bytes every 144 cycles at 1.0 GHz
[[goal]]
figure = "bench_gbytes_per_s"
min    = 7.1

# The rate holds at a mean of two iterations
[[goal]]
figure = "bench_mean_iterations"
min    = 2.0

# Four engines keep pace with ingress: 4 x 144 cycles per codeword
[[goal]]
figure = "bench_engine_cycles_per_codeword"
max    = 576

# ------------------------------------------------------------------
# Die at RTL freeze
# ------------------------------------------------------------------

# 271.296 x 371.52 um: two engine columns, their channels and the spine
[[goal]]
figure = "die_area_um2"
max    = 100792
