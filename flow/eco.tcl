# ============================================================================
# eco.tcl : timing and slew repair on the extracted routes
# ============================================================================

# Timing is repaired on the global routes, where long wires read shorter
# than they route: the top's extracted layout missed hold by up to 25 ps on
# macro write data and row-table scan inputs, and setup by 10 ps on an
# unload word, and the partition's missed hold by 1 ps on a PHY input. Those
# ends are repaired here on the extraction of each corner with the committed
# constraints, and only the nets that the repair touched are routed again.
#
# The repair reads the parasitics that sign-off reads: the routed layout is
# written as DEF and extracted from it by OpenROAD with the kit's rules, as
# for the final layout (flow/extract.tcl). The layout tool's own extraction
# of the same routes read a resident-row macro's output net at 4.37 fF
# against 3.87 fF.
# Slew misses on the routes are few, and the design repair on extracted
# wires rebuffered thousands of nets, so each driver of a pin over its
# limit takes the next drive strength of its own kind instead. The scan
# enable tree's held buffers are resized too.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc next_drive {master_name} {
  if {![regexp {^(\w+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master_name -> base drive suffix flavour]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_${flavour}] {
    set name [get_name $cell]
    if {[regexp {^\w+?x(\d+)f?_} $name -> other] && $other > $drive && ($best eq "" || $other < $best_drive)} {
      if {[dont_use_cell $name]} {
        continue
      }
      set best $name
      set best_drive $other
    }
  }
  return $best
}

proc dont_use_cell {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A driver that has no stronger size, such as a partition pin or the
# largest buffer, gets a buffer halfway along the wire to the load instead.
# A miss at the driver's own pin is the load of the whole net, so the half
# of the loads farthest from the driver move to a buffer at their middle.
# Clock nets and held nets are never split.
proc split_to_load {pin driver} {
  set block [ord::get_db_block]
  set load [sta::sta_to_db_pin $pin]
  set source [sta::sta_to_db_pin $driver]
  set net [$source getNet]
  if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
    error "[$net getName] is a clock or held net"
  }
  lassign [$source getAvgXY] found source_x source_y
  if {$load eq $source} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm [expr {abs($x - $source_x) + abs($y - $source_y)}] $x $y]
      }
    }
    if {[llength $loads] < 2} {
      error "[$net getName] has one load"
    }
    set loads [lrange [lsort -integer -decreasing -index 1 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
  } else {
    lassign [$load getAvgXY] found load_x load_y
    set loads [list [list $load 0 [expr {($load_x + $source_x) / 2}] [expr {($load_y + $source_y) / 2}]]]
  }
  set name eco_split_[incr ::eco_splits]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $out
  set sum_x 0
  set sum_y 0
  foreach entry $loads {
    lassign $entry iterm distance x y
    set load_inst [$iterm getInst]
    set held [$load_inst isDoNotTouch]
    $load_inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $out
    $load_inst setDoNotTouch $held
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
}


# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------
# The routes of the nets that a round touched are new, so each round is
# judged again on a fresh extraction, and a round that finds nothing to
# repair ends the step. Rerouting 437 nets once left a reset path 20.7 ps
# short at sign-off after its repair to +5 ps on the old routes.
set block [ord::get_db_block]
set ::eco_splits 0
for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
  set spef $::env(RESULTS_DIR)/5_2_eco_$round.spef
  set def $::env(RESULTS_DIR)/5_2_eco_$round.def
  write_def $def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  exec env EXTRACT_DEF=$def EXTRACT_LEFS=$lefs EXTRACT_RULES=$::env(RCX_RULES) \
    EXTRACT_VIA_RC=$::env(PLATFORM_DIR)/setRC.tcl EXTRACT_SPEF=$spef \
    $::env(GDM_OPENROAD) -exit -no_init -threads $::env(NUM_CORES) flow/extract.tcl \
    > $::env(LOG_DIR)/5_2_eco_extract_$round.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(GDM_SDC)
  foreach port {scan_en scan_mode} {
    unset_case_analysis [get_ports $port]
  }


  set setup_worst [sta::worst_slack -max]
  set hold_worst [sta::worst_slack -min]
  set_max_transition [expr {0.85 * $::env(ECO_MAX_TRANSITION)}] [current_design]
  set slew_misses [llength [slew_violators]]
  utl::info FLW 916 [format "eco: round %d on fresh parasitics, worst setup %.4g, worst hold %.4g, %d slew misses" \
    $round $setup_worst $hold_worst $slew_misses]
  if {$round > 0 && $setup_worst >= 0 && $hold_worst >= 0 && $slew_misses == 0} {
    break
  }

  # Instances, places and sizes before the repair
  set block [ord::get_db_block]
  array unset before
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental

  # A level may balance its clock on the first extraction of the routes.
  if {$round == 0 && [info exists ::env(ECO_CLOCK_BALANCE)] && $::env(ECO_CLOCK_BALANCE) ne ""} {
    source $::env(ECO_CLOCK_BALANCE)
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}[expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : {}}] -verbose

  # Sign-off read the worst resident-row read path 3 to 7 ps short of the
  # flow's figure. Paths within twice the margin are sized up once more, with
  # no new buffers, so that no further nets change their routes.
  repair_timing -setup -setup_margin [expr {2 * $::env(ECO_SETUP_MARGIN)}] -sequence "sizeup,swap" -skip_pin_swap -verbose

  # Sign-off read a few slews up to 30% above this step's timer (0.40 ns on
  # a pin read at 0.31 ns) while the extraction counted vias at 0 ohm; with
  # the kit's via resistance (flow/extract.tcl) the net's resistance equals
  # sign-off's. The misses stay judged against 85% of the limit, since the
  # layout with the corrected extraction has not yet been seen at sign-off.
  set_max_transition [expr {0.85 * $::env(ECO_MAX_TRANSITION)}] [current_design]

  for {set slew_round 0} {$slew_round < 3} {incr slew_round} {
    set resized 0
    set split 0
    foreach pin_name [slew_violators] {
      set pin [get_pins -quiet $pin_name]
      if {![llength $pin]} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set bigger ""
        if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
          set bigger [next_drive [[$inst getMaster] getName]]
        }
        if {$bigger ne ""} {
          set held [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $inst swapMaster [[ord::get_db] findMaster $bigger]
          $inst setDoNotTouch $held
          incr resized
        } elseif {![catch {split_to_load $pin $driver} message]} {
          incr split
        } else {
          utl::warn FLW 915 "eco: [get_full_name $pin] keeps its slew miss: $message"
        }
      }
    }
    utl::info FLW 914 "eco: round $round, pass $slew_round, $resized drivers of slew misses made stronger, $split wires split"
    if {!$resized && !$split} {
      break
    }
  }

  detailed_placement

  # Nets of new, moved and resized cells lose their wires and are routed
  # again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[info exists before($name)] && $before($name) eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 912 "eco: [dict size $touched] nets of new, moved or resized cells routed again"

  # Global routing of the stage may have been allowed to leave congestion
  # for the detailed router, and the ECO's routes are judged alike.
  set stage_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
  global_route -end_incremental {*}[expr {"-allow_congestion" in $stage_args ? "-allow_congestion" : ""}]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1

}

# Every macro clock pin must still be reached from the ck_core port through
# its gate and the tree's buffers.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set input_iterm [$driver findITerm $input]
    if {$input_iterm eq "NULL"} {
      return ""
    }
    set net [$input_iterm getNet]
  }
  return ""
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "gdm_channel"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [clock_source $iterm] ne "ck_core"} {
      error "eco: [$inst getName] [[$iterm getMTerm] getName] is not reached from ck_core"
    }
  }
}
