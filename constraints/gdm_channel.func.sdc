# ============================================================================
# gdm_channel.func.sdc : channel partition, functional mode
# ============================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] grade.sdc]

create_clock -name ck_core -period $core_period [get_ports ck_core]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan is off in functional operation: the flip-flops load their D inputs and
# the clock-gate test enables stay low.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports scan_mode]

# The scan ports carry nothing in functional operation, so they leave nearly
# the whole cycle to the wires of the chains.
set scan_budget 50

source [file join [file dirname [info script]] gdm_channel.ports.sdc]
