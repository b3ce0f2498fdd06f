# ============================================================================
# gdm_top.ports.sdc : top margins, crossings, resets and port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] grade.sdc]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Margins
# ---------------------------------------------------------------------------
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The resident-row macros have a typical view only, so they take 10% both
# ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ---------------------------------------------------------------------------
# Crossings between ck_core, ck_host and ck_apb
# ---------------------------------------------------------------------------
# The three clocks are asynchronous. Every crossing goes through a
# synchronizer, a Gray-coded FIFO pointer or a handshake that holds its data,
# so each path between them is bounded by one ck_core period, the shortest,
# to keep the bits of a word within one cycle of each other; hold does not
# apply between unrelated edges.
set crossing_bound $core_period
foreach {from to} {ck_host ck_core  ck_core ck_host  ck_apb ck_core  ck_core ck_apb} {
  # Bounded crossing, see above.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  # No hold check between asynchronous clocks.
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# Each reset is asserted asynchronously and released through a synchronizer
# in its own domain, so its path to the synchronizer is bounded by one period
# of that domain and has no hold check.
foreach {reset bound} [list rst_core_n $core_period  rst_host_n 3200  rst_apb_n 10000] {
  # Asynchronous reset into its synchronizer, see above.
  set_max_delay $bound -ignore_clock_latency -from [get_ports $reset]
  # Asynchronous reset, no hold check.
  set_false_path -hold -from [get_ports $reset]
}

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set phy_in   [get_ports {phy*_ca[*] phy*_wdata[*] phy*_wdbi[*]}]
set phy_out  [get_ports {phy*_rdata[*] phy*_rdbi[*] phy*_edc[*]}]
set host_in  [get_ports {host_in_valid host_in_data[*] host_out_credit}]
set host_out [get_ports {host_in_credit host_out_valid host_out_data[*]}]
set apb_in   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# The partition's timing views are written without driving cells, which
# the model would count into every arc.
if {![info exists ::env(GDM_VIEW_SESSION)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4  $phy_out
set_load 10 $host_out
set_load 10 $apb_out
set_load 4  [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# PHY, ck_core
# ---------------------------------------------------------------------------
set core [at_mean_arrival ck_core]
set_input_delay  {*}$core -max 330 $phy_in
set_input_delay  {*}$core -min 0   $phy_in
set_output_delay {*}$core -max 350 $phy_out
set_output_delay {*}$core -min 0   $phy_out

# ---------------------------------------------------------------------------
# Host link, ck_host
# ---------------------------------------------------------------------------
set host [at_mean_arrival ck_host]
set_input_delay  {*}$host -max 1400 $host_in
set_input_delay  {*}$host -min 0    $host_in
set_output_delay {*}$host -max 1400 $host_out
set_output_delay {*}$host -min 0    $host_out

# ---------------------------------------------------------------------------
# APB, ck_apb
# ---------------------------------------------------------------------------
set apb [at_mean_arrival ck_apb]
set_input_delay  {*}$apb -max 5000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Chains 0 to 15 pass through the partitions and 16 and 17 are the top's
# ck_core chains; 18 runs on ck_host and 19 on ck_apb.
foreach {clock bits} {ck_core {0 17} ck_host {18 18} ck_apb {19 19}} {
  lassign $bits low high
  set scan_in {}
  set scan_out {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend scan_in [get_ports "scan_in\[$bit\]"]
    lappend scan_out [get_ports "scan_out\[$bit\]"]
  }
  set launch [at_mean_arrival $clock]
  set_input_delay  {*}$launch -max $scan_budget $scan_in
  set_input_delay  {*}$launch -min 0            $scan_in
  set_output_delay {*}$launch -max $scan_budget $scan_out
  set_output_delay {*}$launch -min 0            $scan_out
}
