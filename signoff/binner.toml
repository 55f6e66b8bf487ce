# ---------------------------------------------------------------------------
# binner.toml  Top sign-off configuration
# ---------------------------------------------------------------------------
include = "signoff/binner.limits.toml"
design  = "design.json"

[files]
synth = "build/binner/synth.v"
odb   = "build/binner/final.odb"
gds   = "build/binner/final.gds"

# ---------------------------------------------------------------------------
# Hardened slice and memories
# ---------------------------------------------------------------------------
[[macro]]
name = "binner_slice"
lef  = "build/binner_slice/binner_slice.lef"
gds  = "build/binner_slice/final.gds"
lib  = { slow = "build/binner_slice/binner_slice_SS.lib", typical = "build/binner_slice/binner_slice_TT.lib", fast = "build/binner_slice/binner_slice_FF.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/binner.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/binner.sdc"]

# ---------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ---------------------------------------------------------------------------
# Scan pins get half of their clock's functional cycle. Chain 16 shifts on
# fabric_clk, the others on core_clk.
[[timing.port]]
name      = "scan_in[16]"
input_ns  = [0.0, 1.25]

[[timing.port]]
name      = "scan_out[16]"
output_ns = [0.0, 1.25]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

# The shift mode keeps the functional budgets.
[[timing.port]]
name      = "prim_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "flush_*"
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = "release_*"
modes     = ["shift"]
output_ns = [0.0, 0.675]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Drivers and loads
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the seventeen chains stitched after synthesis"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "each port reset enters its own domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "the reset synchronizer stages stay off the scan chains, so shift keeps the functional reset path"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.config_request", "u_ahb_regs.config_ack", "u_ahb_regs.snap*_request", "u_ahb_regs.snap*_ack", "u_ahb_regs.cfg_loaded"]
reason = "handshake requests and acknowledges are levels held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_broadcast.init_spine[0]", "u_core_reset.rst", "u_fabric_reset.rst"]
reason = "init done and each domain's reset status are levels read by the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.payload_*"]
reason = "the configuration is held until the acknowledge returns, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.snap*"]
reason = "the status snapshot is held until the request falls, and the fabric reads it after the synchronized acknowledge"
