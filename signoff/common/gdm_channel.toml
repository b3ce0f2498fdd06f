# ============================================================================
# gdm_channel.toml : sign-off settings of the channel partition, every grade
# ============================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The partition is tested where it stands, in the top's bench, which also
# holds the resident-row macros.
[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

# Scan flip-flops, chains and their ports are added by the flow after the
# floorplan; functional comparison holds the scan controls low.
[[inserted]]
hold  = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is stitched after the floorplan and global placement; the RTL declares the ports with the outputs tied low"

# The partition's resets are synchronous, so scan needs no reset bypass; the
# test-mode input stays for the common port list of both levels.
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "test-mode input with no use in a partition of synchronous resets"

# Port budgets of the partition (constraints/gdm_channel.ports.sdc)
[[timing.port]]
name = "phy_*"
modes = ["func", "shift"]
input_ns = [-0.050, 0.330]
output_ns = [-0.040, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ld_*"
modes = ["func", "shift"]
input_ns = [0.05, 0.30]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "row_*"
modes = ["func", "shift"]
input_ns = [0.05, 0.30]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.05, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "sts_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "rst_core_n"
modes = ["func", "shift"]
input_ns = [0.05, 0.30]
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
name = "ck_core"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
