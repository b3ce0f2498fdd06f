# ============================================================================
# pdn.tcl : partition grid on M1, M2, M5 and M6
# ============================================================================

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# The M6 straps are the partition's supply pins, which the top's M7 straps
# cross. At 4.32 um the M5 straps left a staging macro 1.06% below the supply
# (its 2 mW enter through its M4 rails), so they stand at 2.16 um, which
# keeps the drop under the partition's 1% share for 14% of the M5 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# Staging macros
# ---------------------------------------------------------------------------
# Their supply rails run on M4; the core's M5 straps pass over them.
define_pdn_grid -name staging -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid staging -layers {M4 M5}
