# ============================================================================
# gdm_channel.toml : sign-off configuration of the channel partition, 18 Gb/s
# ============================================================================

include = ["signoff/gdm_channel.limits.toml", "signoff/common/gdm_channel.toml"]
design  = "designs/gdm_channel.json"

[files]
synth = "build/18g/gdm_channel/synth/gdm_channel.v"
def   = "build/18g/gdm_channel/final/gdm_channel.def"
gds   = "build/18g/gdm_channel/final/gdm_channel.gds"

[[mode]]
name = "func"
sdc  = ["constraints/gdm_channel.func.sdc"]
vars = { GDM_GRADE = "18g" }

[[mode]]
name = "shift"
sdc  = ["constraints/gdm_channel.shift.sdc"]
vars = { GDM_GRADE = "18g" }

# Resident-row macro ports, with the RR row of the grade's skew schedule
# (constraints/grade_18g.sdc)
[[timing.port]]
name = "rr_*"
modes = ["func", "shift"]
input_ns = [0.1, 0.36]
output_ns = [-0.05, 0.23]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
