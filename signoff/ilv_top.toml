# ==========================================================================
# ilv_top.toml  Sign-off configuration of the top level
# ==========================================================================
include = ["signoff/ilv_top.limits.toml", "signoff/ilv_top_sources.toml"]
design  = "design.json"
patience = 6

[vars]
views   = "build/ilv_channel/abstract"
results = "build/ilv_top/results/asap7/ilv_top/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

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

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_addr[0]", "ahb_addr[1]", "ahb_trans[0]",
          "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "every access is a 32-bit word (no byte offset), HTRANS[0] only tells SEQ from NONSEQ, and no writable field is wider than 16 bits"

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_sync.u_first", "u_reset_sync.u_second"]
reason = "the core reset is asserted asynchronously and released through the two-stage reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["rst_ahb_n"]
to     = ["u_sync_fabric_reset.g_bit[*].u_first"]
reason = "HRESETn reaches the core domain through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.request", "u_config_sync.acknowledge", "u_status_sync.core_ready",
          "u_status_sync.core_running", "u_status_sync.event_request", "u_status_sync.event_acknowledge",
          "u_status_sync.snapshot_request", "u_status_sync.snapshot_acknowledge"]
reason = "handshake and level signals between the fabric and core clocks, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.value"]
to     = ["u_config_sync.enable"]
reason = "the configuration word is held from the request until its acknowledge, and the core takes it on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_status_sync.event_held"]
to     = ["u_status_sync.status_set"]
reason = "the held events stay still from the event request until its acknowledge, and the fabric takes them on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_status_sync.snapshot_held"]
to     = ["u_status_sync.count"]
reason = "the counter snapshot stays still until the synchronised acknowledge, and the fabric loads it on that acknowledge"

[[crossing]]
scheme = "static"
from   = ["u_channel_*.out_slot[16]", "u_channel_*.out_slot[17]",
          "u_channel_*.out_slot[18]", "u_channel_*.out_slot[19]"]
to     = ["u_egress.g_channel[*].stage[16]", "u_egress.g_channel[*].stage[17]",
          "u_egress.g_channel[*].stage[18]", "u_egress.g_channel[*].stage[19]"]
reason = "slots 16 to 19 are guard slots, tied low inside the partition, so their retiming flops never change"
