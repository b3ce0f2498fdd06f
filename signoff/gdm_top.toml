# ============================================================================
# gdm_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/gdm_top.limits.toml"
design  = "designs/gdm_top.json"

[files]
synth = "build/gdm_top/synth/gdm_top.v"
def   = "build/gdm_top/final/gdm_top.def"
gds   = "build/gdm_top/final/gdm_top.gds"

[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "gdm_channel"
lef  = "build/gdm_channel/views/gdm_channel.lef"
gds  = "build/gdm_channel/final/gdm_channel.gds"
lib  = { slow = "build/gdm_channel/views/gdm_channel_slow.lib", typical = "build/gdm_channel/views/gdm_channel_typical.lib", fast = "build/gdm_channel/views/gdm_channel_fast.lib" }

# Scan flip-flops, chains and their ports are added by the flow after the
# floorplan; functional comparison holds the scan controls low.
[[inserted]]
hold  = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is stitched after the floorplan and global placement; the RTL declares the ports with the outputs tied low"

[[mode]]
name = "func"
sdc  = ["constraints/gdm_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gdm_top.shift.sdc"]

# Port budgets of the top in shift mode, and of its clocks, resets and scan
# ports (constraints/gdm_top.ports.sdc)
[[timing.port]]
name = "phy*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 1.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ck_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
