# ============================================================================
# partition_balance.tcl : partition clock pins delayed to the top's registers
# ============================================================================

# The tree builder reached the partitions' clock pins so early that their
# first registers came 113 ps before the latest of the top's own on the
# routed layout (419.7 ps against 532.8 ps at SS), over the spread limit of
# 100 ps. The estimates of the tree step read the partitions late instead,
# so the balance is made on the routes' extraction, in the ECO step. Each
# partition pin is fed through clock buffers beside it, one at a time, while
# its earliest registers, read as the pin's arrival plus the early latency of
# the partition's timing view, come before the top's earliest ck_core
# register at SS, and its latest, with the late latency, stay before the
# top's latest. Balanced to the mean instead, one partition stayed 5.5 ps
# early and the spread came to 100.1 ps.
set partition_margin 2.0
set partition_stages 6

# Mean of the partition's clock latency over a table of its view
proc view_latency {path kind} {
  set file [open $path]
  set text [read $file]
  close $file
  set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\([^)]*\) \{\s*values\("([^"]*)"\)}]
  if {![regexp $pattern $text -> values]} {
    error "clock: no $kind in $path"
  }
  set sum 0.0
  set count 0
  foreach value [split $values ,] {
    set sum [expr {$sum + $value}]
    incr count
  }
  return [expr {$sum / $count}]
}

set view ""
foreach lib $::env(SLOW_LIB_FILES) {
  if {[string match *gdm_channel_slow.lib $lib]} {
    set view $lib
  }
}
if {$view eq ""} {
  error "clock: no slow timing view of the partition"
}
set early_latency [view_latency $view min_clock_tree_path]
set late_latency [view_latency $view max_clock_tree_path]

# Earliest and latest arrival of the top's own ck_core registers at SS
proc top_register_range {} {
  set earliest ""
  set latest ""
  foreach pin [all_registers -clock ck_core -edge_triggered -clock_pins] {
    # A partition's own clock pin is a register pin of its view.
    if {[string match */ck_core [get_full_name $pin]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20} {
      continue
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return [list $earliest $latest]
}

set block [ord::get_db_block]
set stage_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set added 0
set stage_delay 0.0
for {set stage 0} {$stage < $partition_stages} {incr stage} {
  lassign [top_register_range] earliest latest
  set moved 0
  for {set c 0} {$c < 4} {incr c} {
    set inst [$block findInst u_ch$c]
    set clock_pin [$inst findITerm ck_core]
    set arrival [get_property [get_pins u_ch$c/ck_core] arrival_max_rise]
    set early [expr {$earliest - $arrival - $early_latency}]
    set room [expr {$latest - $arrival - $late_latency - $stage_delay}]
    utl::info FLW 940 [format "clock: u_ch%d stage %d, registers from %.1f ps before to %.1f ps before the top's %.1f to %.1f ps at SS" \
      $c $stage $early [expr {$latest - $arrival - $late_latency}] $earliest $latest]
    if {$early < $partition_margin || $room < 0.0} {
      continue
    }
    set name partition_clock_${c}_$stage
    set buffer [odb::dbInst_create $block $stage_master $name]
    set net [odb::dbNet_create $block ${name}_ck_core]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$clock_pin getNet]
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    $buffer setLocation $pin_x [expr {$pin_y - [ord::microns_to_dbu 2.0]}]
    $buffer setPlacementStatus PLACED
    if {$stage_delay == 0.0} {
      set before_stage $arrival
      set measured_pin u_ch$c/ck_core
    }
    incr moved
    incr added
  }
  if {!$moved} {
    break
  }
  # The first stage's delay, measured, guards the latest side of the next.
  if {$stage_delay == 0.0} {
    set stage_delay [expr {[get_property [get_pins $measured_pin] arrival_max_rise] - $before_stage}]
  }
}
utl::info FLW 941 "clock: $added buffers in front of the partition clock pins"
