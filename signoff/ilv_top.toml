# ==========================================================================
# ilv_top.toml  Sign-off configuration of the top level
# ==========================================================================
include = ["signoff/ilv_top.limits.toml", "signoff/ilv_top_sources.toml"]
design  = "design.json"
patience = 6

[vars]
views = "build/ilv_channel/abstract"

[files]
synth = "build/ilv_top/results/asap7/ilv_top/base/1_2_yosys.v"
odb   = "build/ilv_top/results/asap7/ilv_top/base/6_final.odb"
gds   = "build/ilv_top/results/asap7/ilv_top/base/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/ilv_top/ilv_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ilv_top/ilv_top.sdc"]

# --------------------------------------------------------------------------
# Ports the locked limits leave unnamed
# --------------------------------------------------------------------------
# Drivers and loads of every port, and the floor of every budget. The shift
# mode keeps the functional budgets, since the SDC writes them in both modes.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "ing_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "egr_*"
modes     = ["shift"]
output_ns = [0.0, 0.365]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# HRESETn is sampled like an AHB-Lite input, so the first transfer after its
# release is taken.
[[timing.port]]
name     = "rst_ahb_n"
modes    = ["func"]
input_ns = [0.0, 1.25]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "ilv_channel"
lef  = "$views/ilv_channel.lef"
gds  = "build/ilv_channel/results/asap7/ilv_channel/base/6_final.gds"
lib  = { slow = "$views/ilv_channel_slow.lib", typical = "$views/ilv_channel_typical.lib", fast = "$views/ilv_channel_fast.lib" }

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own scan flops and chains 8 to 15 are added by the flow after synthesis"
