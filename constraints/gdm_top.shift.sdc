# ============================================================================
# gdm_top.shift.sdc : top level, scan shift mode
# ============================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name ck_core -period 10000 [get_ports ck_core]
create_clock -name ck_host -period 10000 [get_ports ck_host]
create_clock -name ck_apb  -period 10000 [get_ports ck_apb]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift: every scan flip-flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held for the shift. The clock gates are opened by scan_en.
set_case_analysis 1 [get_ports scan_mode]

# Scan ports in shift take 30% of the 10 ns shift cycle outside the level.
set scan_budget 3000

source [file join [file dirname [info script]] gdm_top.ports.sdc]
