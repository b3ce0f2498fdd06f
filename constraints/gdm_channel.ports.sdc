# ============================================================================
# gdm_channel.ports.sdc : partition margins, derates and port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] grade.sdc]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Margins
# ---------------------------------------------------------------------------
set_clock_uncertainty -setup 27 [get_clocks ck_core]
set_clock_uncertainty -hold 8 [get_clocks ck_core]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The staging macros have a typical view only, so they take 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set phy_in     [get_ports {phy_ca[*] phy_wdata[*] phy_wdbi[*]}]
set phy_out    [get_ports {phy_rdata[*] phy_rdbi[*] phy_edc[*]}]
set macro_in   [get_ports {rr_rdata[*]}]
set macro_out  [get_ports {rr_addr[*] rr_ce[*] rr_we[*] rr_ld_sel[*] rr_wdata[*]}]
set top_in     [get_ports {rst_core_n ld_req ld_write ld_bank[*] ld_col[*] row_ready[*] cfg_*}]
set top_out    [get_ports {ld_grant row_open[*] row_open_row[*] row_wr row_wr_bank[*] row_old_busy[*] sts_*}]
set scan_in    [get_ports {scan_in[*]}]
set scan_out   [get_ports {scan_out[*]}]

# The partition's timing views are written without driving cells, which
# the model would count into every arc.
if {![info exists ::env(GDM_VIEW_SESSION)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4  $phy_out
# Outputs into the top reach a repeater or a macro pin within about 50 um of
# top wiring (8.5 fF at 0.17 fF/um), plus the pin.
set_load 10 $macro_out
set_load 10 $top_out
set_load 4  $scan_out

# ---------------------------------------------------------------------------
# PHY, ck_core
# ---------------------------------------------------------------------------
# The top times its PHY ports from the mean edge of its own registers,
# while the port registers of the west partition, farthest from the clock
# port, were clocked 40 ps after that edge at FF. PHY nets have no room for
# hold buffers at the top, so the partition takes 50 ps on its own side of
# its input pins and 40 ps on its outputs.
set core [at_mean_arrival ck_core]
set_input_delay  {*}$core -max 330 $phy_in
set_input_delay  {*}$core -min -50 $phy_in
set_output_delay {*}$core -max 350 $phy_out
set_output_delay {*}$core -min -40 $phy_out

# ---------------------------------------------------------------------------
# Resident-row macros, ck_core
# ---------------------------------------------------------------------------
# Budgets from the top floorplan (derived in the Ohio-GDM Specification,
# section 5.2) and the clock spread of section 6.1. Read data: 218 ps access
# with 10% derate (240 ps), up to 80 um of M5 and M6 from the macro's read
# pins to the south edge (20 ps), and 100 ps of clock arrival spread outside
# the skew schedule. The earliest read data comes 100 ps after the mean edge
# (196 ps access less that spread).
set_input_delay  {*}$core -max $rr_read_max $macro_in
set_input_delay  {*}$core -min $rr_read_min $macro_in
# Address, enables and write data: 55 ps macro setup with derate, up to
# 125 um of top wiring to the far address pins (40 ps), the top's load mux
# (35 ps) and the 100 ps spread. Hold asks 50 ps past the mean edge. The RR
# row of the skew schedule is at 0 ps, so the hold buffers at the macro
# inputs in the top cover it.
set_output_delay {*}$core -max $rr_write_max $macro_out
set_output_delay {*}$core -min $rr_write_min $macro_out

# ---------------------------------------------------------------------------
# Row table, load engine, configuration and status, ck_core
# ---------------------------------------------------------------------------
# These run between the partition and the south strip of the top: 45 ps
# clock to output, about 220 um of repeated wire across the macro band
# (110 ps), the 100 ps spread and 45 ps of margin on the way in; on the way
# out the row table's own logic (60 ps) and setup take the margin's place.
set_input_delay  {*}$core -max 300 $top_in
set_input_delay  {*}$core -min 50  $top_in
set_output_delay {*}$core -max 350 $top_out
set_output_delay {*}$core -min 0   $top_out

# ---------------------------------------------------------------------------
# Scan chains, ck_core
# ---------------------------------------------------------------------------
set_input_delay  {*}$core -max $scan_budget $scan_in
set_input_delay  {*}$core -min 0            $scan_in
set_output_delay {*}$core -max $scan_budget $scan_out
set_output_delay {*}$core -min 0            $scan_out
