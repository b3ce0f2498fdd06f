# ============================================================================
# gdm_top_20g.toml : sign-off configuration of the top level, 20 Gb/s
# ============================================================================

include = ["signoff/gdm_top_20g.limits.toml", "signoff/common/gdm_top.toml"]
design  = "designs/gdm_top_20g.json"

[files]
synth = "build/20g/gdm_top/synth/gdm_top.v"
def   = "build/20g/gdm_top/final/gdm_top.def"
gds   = "build/20g/gdm_top/final/gdm_top.gds"

[[macro]]
name = "gdm_channel"
lef  = "build/20g/gdm_channel/views/gdm_channel.lef"
gds  = "build/20g/gdm_channel/final/gdm_channel.gds"
lib  = { slow = "build/20g/gdm_channel/views/gdm_channel_slow.lib", typical = "build/20g/gdm_channel/views/gdm_channel_typical.lib", fast = "build/20g/gdm_channel/views/gdm_channel_fast.lib" }
report = "build/signoff/gdm_channel_20g/report.json"

[[mode]]
name = "func"
sdc  = ["constraints/gdm_top.func.sdc"]
vars = { GDM_GRADE = "20g" }

[[mode]]
name = "shift"
sdc  = ["constraints/gdm_top.shift.sdc"]
vars = { GDM_GRADE = "20g" }
