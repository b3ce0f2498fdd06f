# ============================================================================
# pdn.tcl : top grid, M1 to M7 with the M8 and M9 bump mesh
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
# M8 and M9 carry only the supplies, so their straps are 2 um wide, M8's
# MAXWIDTH, with the 1 um that wide parallel straps need between them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between these straps break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# M7 crosses each partition's M6 supply pins at their own pitch of 4.32 um.
# The drop check draws a partition's current from the middle of each pin,
# so most of the partition's drop at this level lies along those pins.
define_pdn_grid -name partitions -macro -cells gdm_channel -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.128 -pitch 4.32 -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}

# ---------------------------------------------------------------------------
# Resident-row macros
# ---------------------------------------------------------------------------
# Their rails run on M4 across the macro, under M5 straps of their own.
define_pdn_grid -name resident_rows -macro -cells fakeram7_256x256 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid resident_rows -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid resident_rows -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.0
add_pdn_connect -grid resident_rows -layers {M4 M5}
add_pdn_connect -grid resident_rows -layers {M5 M6}
add_pdn_connect -grid resident_rows -layers {M6 M7} -cut_pitch {0.078 0.078}
