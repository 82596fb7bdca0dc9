# ------------------------------------------------------------------
# bfd_top.toml: top level sign-off configuration
# ------------------------------------------------------------------

include  = "signoff/bfd_top.limits.toml"
design   = "designs/bfd_top.json"
patience = 3

[files]
synth = "build/bfd_top/synth/bfd_top.v"
odb   = "build/bfd_top/final/bfd_top.odb"
gds   = "build/bfd_top/final/bfd_top.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bfd_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bfd_top_shift.sdc"]

# ------------------------------------------------------------------
# Ports outside the locked interfaces, func mode
# ------------------------------------------------------------------

# Scan pins carry no traffic in func mode; the test controller's
# registers beside the decoder take a quarter of the cycle
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Clocks, resets and the test mode pin, driven from the chip
[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Hardened engine partition, views written from its placed database
[[macro]]
name = "bfd_engine"
lef  = "build/bfd_engine/abstract/bfd_engine.lef"
gds  = "build/bfd_engine/final/bfd_engine.gds"
lib  = { slow = "build/bfd_engine/abstract/bfd_engine_slow.lib", typical = "build/bfd_engine/abstract/bfd_engine_typ.lib", fast = "build/bfd_engine/abstract/bfd_engine_fast.lib" }

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "outside reset pins, asserted asynchronously and released through the two reset synchronizers. Besides the first stages of the reset pipelines, a synchronizer output reaches the valid and ready flops of the ports and of node 0, node 0's frame entry and its write request. The write request (u_ring_master.request_q) is the only one of them with an effect after the reset, and the rest are cleared by their domain's reset pipeline or written again before they are read"

# Configuration writes, statistics snapshots and the ring's copies of
# the configuration cross between the core and ring clocks by
# four-phase handshakes. The flags go through two-flop synchronizers,
# and the values they guard are held until the far side has taken them.
[[crossing]]
scheme = "synchroniser"
from   = ["u_config.acknowledge_q_reg", "u_ring_master.request_q_reg",
          "u_ring_master.snapshot_request_q_reg", "u_statistics.acknowledge_q_reg"]
reason = "request and acknowledge flags of the configuration and snapshot handshakes"

[[crossing]]
scheme = "reset"
from   = ["u_reset.core_middle_fourth_q_reg"]
reason = "core reset pipeline into the ring domain's core-ready synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_statistics.snapshot_q[*]_reg"]
to     = ["u_ring_master.counters_q[*]_reg"]
reason = "snapshot held from the request until the ring side has loaded it behind the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_config.max_iterations_q[*]_reg", "u_config.thresholds_q[*]_reg",
          "u_config.weight_reliable_q[*]_reg", "u_config.weight_unreliable_q[*]_reg",
          "u_config.generation_q_reg"]
to     = ["u_ring_master.copy_value_q[*]_reg", "u_ring_master.copy_generation_q_reg"]
reason = "configuration held between writes; the ring copy loads behind the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_master.request_data_q[*]_reg", "u_ring_master.request_select_q[*]_reg"]
to     = ["u_config.max_iterations_q[*]_reg", "u_config.thresholds_q[*]_reg",
          "u_config.weight_reliable_q[*]_reg", "u_config.weight_unreliable_q[*]_reg"]
reason = "write value and select held from the request until the acknowledge returns; the core loads them behind the synchronized request"

# ------------------------------------------------------------------
# Inserted test logic
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis"

# ------------------------------------------------------------------
# Die at RTL freeze
# ------------------------------------------------------------------

[[goal]]
figure = "die_width_um"
max    = 271.296

[[goal]]
figure = "die_height_um"
max    = 371.52
