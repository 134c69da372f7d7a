include = "signoff/iqm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/iqm/results/asap7/iqm/base/1_2_yosys.v"
odb = "build/iqm/results/asap7/iqm/base/6_final.odb"
gds = "build/iqm/results/asap7/iqm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's fakeregfile model has other ports than its LEF, and the fakeram
# models OR each write into the old word, so all three use our own models.
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request", "u_regport.core_acknowledge"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.access_write", "u_regport.access_addr", "u_regport.access_wdata", "u_regport.read_data"]
reason = "held stable while the synchronized request or acknowledge that enables their capture is high"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "asynchronous reset pins, each through a two-flop reset synchronizer in its own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the 16 chains are stitched after placement"

# Port budgets in the modes the specification leaves open. Scan ports are
# timed in both modes at 40% of their clock's core period, and the functional
# ports keep their functional budgets in shift mode.
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "fc_*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "xb_*"
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "arb_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
