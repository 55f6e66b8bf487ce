# ---------------------------------------------------------------------------
# binner_slice.toml  Slice sign-off configuration
# ---------------------------------------------------------------------------
include = "signoff/binner_slice.limits.toml"
design  = "designs/binner_slice.json"

# The slice's build folder. A database repaired or rebuilt elsewhere is judged
# with -D slice_build=FOLDER.
[vars]
slice_build = "build/binner_slice"

[files]
synth = "$slice_build/synth.v"
odb   = "$slice_build/final.odb"
gds   = "$slice_build/final.gds"

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------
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
sdc  = ["flow/binner_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/binner_slice.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# fl_ready leaves a merge register beside the slice's port edge and loads the
# unregistered output stage, so the spine keeps 600 ps and the slice 650 ps.
[[timing.port]]
name      = "fl_ready"
input_ns  = [0.0, 0.6]

# Every other slice port is registered, so the slice keeps 250 ps of the
# functional cycle and the spine the other 1,000 ps, in both modes.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the four chains stitched after synthesis"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
# The interface (section 11.2) says the slice ignores the primitive word's
# reserved bits [31] and [255:248] and the pixel bits below the tile size,
# bits [4:0] of xmin, xmax, ymin and ymax. Those 29 inputs have no reader.
[[allow]]
what   = "unread_input"
names  = [
  "bc_data[31]", "bc_data[32]", "bc_data[33]", "bc_data[34]", "bc_data[35]",
  "bc_data[36]", "bc_data[44]", "bc_data[45]", "bc_data[46]", "bc_data[47]",
  "bc_data[48]", "bc_data[56]", "bc_data[57]", "bc_data[58]", "bc_data[59]",
  "bc_data[60]", "bc_data[68]", "bc_data[69]", "bc_data[70]", "bc_data[71]",
  "bc_data[72]", "bc_data[248]", "bc_data[249]", "bc_data[250]",
  "bc_data[251]", "bc_data[252]", "bc_data[253]", "bc_data[254]",
  "bc_data[255]"
]
reason = "reserved bits and pixel bits below the 32-pixel tile are ignored by the slice"
