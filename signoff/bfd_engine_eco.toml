# ------------------------------------------------------------------
# bfd_engine_eco.toml: engine sign-off after the zero-change undo ECO
# ------------------------------------------------------------------

# The run starts in the patched copy (build/eco/tree), whose design,
# bench and cases carry the change, so the layout files and the frozen
# database are reached from there
include  = "signoff/bfd_engine.limits.toml"
design   = "designs/bfd_engine.json"
patience = 3

# The patched RTL's synthesis is the equivalence reference of the
# changed layout
[files]
synth = "../synth/bfd_engine.v"
odb   = "../layout/final/bfd_engine.odb"
gds   = "../layout/final/bfd_engine.gds"

# ------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------

[frozen]
start  = "../../bfd_engine/final/bfd_engine.odb"
keep   = ["outline", "pins", "pin_order", "placement"]
except = ["spare_commit_flop_0", "spare_commit_flop_1", "spare_commit_flop_2"]
reason = "the three spare flops at the commit site take the names of the registers that the patch adds, so that equivalence pairs them by name"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bfd_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bfd_engine_shift.sdc"]

# ------------------------------------------------------------------
# Partition port budgets
# ------------------------------------------------------------------

# Both sides register next to the pin, so each owns half the period
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.04, 0.5]
output_ns = [-0.04, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.04, 4.0]
output_ns = [0.0, 4.0]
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

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# rst_n and ring_rst_n come from the top's reset pipelines, each in the
# domain that it clears, and the constraints time them as synchronous
# inputs, so they are no crossing at this level.

[[crossing]]
scheme = "synchroniser"
from   = ["u_counters.request_q_reg", "u_ring_node.acknowledge_q_reg"]
reason = "request and acknowledge flags of the counter copy handshake between the core and ring clocks"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n_reg"]
reason = "the engine's registered core reset into the ring node's core-ready synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.copy_codewords[*]_reg", "u_counters.copy_failed[*]_reg",
          "u_counters.copy_iterations[*]_reg", "u_counters.copy_rollbacks[*]_reg"]
to     = ["u_ring_node.codewords_q[*]_reg", "u_ring_node.failed_q[*]_reg",
          "u_ring_node.iterations_q[*]_reg", "u_ring_node.rollbacks_q[*]_reg"]
reason = "counter copies held from the request until the acknowledge returns; the ring node loads them behind the synchronized request"

# ------------------------------------------------------------------
# Inserted test logic
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis"

# ------------------------------------------------------------------
# Outline at RTL freeze and the size of the change
# ------------------------------------------------------------------

[[goal]]
figure = "die_width_um"
max    = 112.32

[[goal]]
figure = "die_height_um"
max    = 172.8

# Eleven new cells for the sum compare, and the three spare flops under
# their new names; fill is not counted
[[goal]]
figure = "cells_added"
max    = 14

# The nets of the new and used spare cells and of the cells within 1 um
# of the new ones (396 cleared in the ECO's route), and those that the
# router moves beside them
[[goal]]
figure = "nets_rerouted"
max    = 600
