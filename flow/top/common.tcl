set_thread_count $::env(THREADS)

proc read_libraries {} {
  foreach lib $::env(SS_LIB_FILES) {
    read_liberty $lib
  }
}

proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc read_corner_libraries {} {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib $::env(${corner}_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_stage {previous {corners 0}} {
  if {$corners} {
    read_corner_libraries
  } else {
    read_libraries
  }
  read_db $::env(BUILD)/$previous.odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  if {$::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
  }
}

# From the tree on, setup is timed at SS and hold at FF in one session, and the port budgets count
# from the registers' mean arrival, so the constraints are read again once the wires are known.
proc open_clocked_stage {previous parasitics} {
  set ::parasitics $parasitics
  open_stage $previous 1
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  if {$parasitics eq "extract"} {
    extract_routed $::env(BUILD)/$::env(STAGE).spef
  } else {
    estimate_parasitics -$parasitics
  }
  follow_clock_tree
}

proc follow_clock_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# The platform bars the HB delay cells along with every *xp* cell. Only hold repair may use them.
proc repair_hold {{margin ""}} {
  if {$margin eq ""} {
    set margin $::env(HOLD_SLACK_MARGIN)
  }
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $margin
  set_dont_use $::env(HOLD_CELLS)
}

proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc report_stage {} {
  file mkdir $::env(BUILD)/reports
  with_output_to_variable text {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    foreach corner {SS FF} {
      foreach side {max min} {
        puts "$corner $side"
        report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 3
      }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_clock_skew -digits 3
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
    report_checks -path_delay max -fields {net fanout slew cap} -digits 3
    report_design_area
  }
  set channel [open $::env(BUILD)/reports/$::env(STAGE).rpt w]
  puts $channel $text
  close $channel
  puts $text
}

# rising arrival at a pin, midway between early and late
proc arrival {clock pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at $pin: $text"
  }
  expr {($early + $late) / 2}
}

# mean arrival at the spine's registers, as the port budgets take it
proc spine_mean {} {
  set mean {}
  dict for {corner pins} [::clock_arrival::sinks clk] {
    dict set mean $corner [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  }
  if {![dict exists $mean SS] || ![dict exists $mean FF]} {
    error "no register arrivals on clk"
  }
  return $mean
}

# Insertion delay of the shard's view at one corner: the clock pin's minimum and maximum tree paths
# for a rising edge, each read at the slew at u_shard0/clk, and the midpoint taken. The slew is
# the worst over the corners, which moves the figure by under 2 ps at the tap's sharp edges.
proc view_insertion {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set scale [expr {[regexp {time_unit : "1ns"} $text] ? 1000.0 : 1.0}]
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "$lib has no pin clk"
  }
  set pin [string range $text $start [string first {pin(} $text [expr {$start + 1}]]]
  set slew [expr {[get_property [get_pins u_shard0/clk] slew_max_rise]}]
  set times {}
  foreach {- side template values} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\)[^v]*values\("([^"]+)"\)} $pin] {
    set values [lmap value [split $values ,] {string trim $value}]
    if {$template eq "scalar"} {
      dict set times $side [expr {[lindex $values 0] * $scale}]
      continue
    }
    if {![regexp "lu_table_template\\($template\\).*?index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
      error "$lib: no index for $template"
    }
    set index [lmap value [split $index ,] {string trim $value}]
    set at [expr {min(max($slew / $scale, [lindex $index 0]), [lindex $index end])}]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $at} {incr i} {}
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    dict set times $side [expr {($y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)) * $scale}]
  }
  if {![dict exists $times min] || ![dict exists $times max]} {
    error "$lib gives no minimum and maximum clock tree path on clk"
  }
  set middle [expr {([dict get $times min] + [dict get $times max]) / 2}]
  puts [format "view %s: clock tree path %.1f to %.1f ps at %.1f ps slew, insertion %.1f ps" \
    [file tail $lib] [dict get $times min] [dict get $times max] $slew $middle]
  return $middle
}

# offset of a shard's port registers from the spine registers' mean, taking the view's insertion
proc shard_offsets {shard mean insertion} {
  set offsets {}
  foreach corner {SS FF} {
    dict set offsets $corner [expr {[arrival clk $shard/clk $corner] + [dict get $insertion $corner] - [dict get $mean $corner]}]
  }
  return $offsets
}

# earliest and latest clock latency of the shard's port registers at one corner, from its views
proc port_latencies {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {registers (\d+) earliest ([-0-9.]+) latest ([-0-9.]+)} $text -> count earliest latest] || $count == 0} {
    error "$file gives no port register latencies"
  }
  list $earliest $latest
}

# earliest and latest port register of a shard against the spine registers' mean, at SS and FF
proc shard_window {shard mean latencies} {
  set window {}
  foreach corner {SS FF} {
    set pin [arrival clk $shard/clk $corner]
    lassign [dict get $latencies $corner] earliest latest
    dict set window $corner [list [expr {$pin + $earliest - [dict get $mean $corner]}] \
      [expr {$pin + $latest - [dict get $mean $corner]}]]
  }
  return $window
}

proc pin_xy {iterm} {
  lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc worst {offsets} {
  tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]
}

proc both {offsets sign} {
  expr {$sign * [dict get $offsets SS] > 0 && $sign * [dict get $offsets FF] > 0}
}

proc delay_input {inst name} {
  set iterm [$inst findITerm A]
  lassign [pin_xy $iterm] x y
  set buffer [insert_buffer -buffer_cell $::env(BALANCE_BUFFER) -load_pins [get_pins [$inst getName]/A] \
    -location [list $x $y] -buffer_name $name -net_name $name]
  refresh_parasitics
}

# On a routed layout the extracted wires stay, and a new buffer's short nets are timed without
# wire until they are routed.
proc refresh_parasitics {} {
  if {$::parasitics ne "extract"} {
    estimate_parasitics -$::parasitics
  }
}

proc undo_delay {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  refresh_parasitics
}

# The chain of balance buffers ahead of a clock buffer grows while the branch behind it comes
# early at both corners (lag below 0), and shrinks while it comes late at both, as long as the
# worse corner gains.
proc adjust_chain {inst name measure} {
  set lag [{*}$measure]
  set count 0
  while {$count < 60} {
    if {[both $lag -1]} {
      delay_input $inst $name
      set next [{*}$measure]
      if {[worst $next] >= [worst $lag]} {
        undo_delay [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
        break
      }
    } elseif {[both $lag 1]} {
      set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
      if {![string match $name* [$driver getName]]} {
        break
      }
      undo_delay $driver
      set next [{*}$measure]
      if {[worst $next] >= [worst $lag]} {
        delay_input $inst $name
        break
      }
    } else {
      break
    }
    set lag $next
    incr count
  }
  return $lag
}

proc moved {start pin clock} {
  set now {}
  foreach corner {SS FF} {
    dict set now $corner [expr {[arrival $clock $pin $corner] - [dict get $start $corner]}]
  }
  return $now
}

proc mean_of {clock} {
  set mean {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict set mean $corner [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  }
  return $mean
}

# Every register behind a chain moves with the clock buffer after it, so a mean follows that pin
# while the chain changes, and the registers need not be timed again.
# Room left by the shard whose port registers lie latest, as the distance of their mean from the
# aim, at SS and FF, with the spine's mean followed through its tap while its chain changes.
proc spine_room {} {
  set shift [moved $::balance(spine_start) clk_tap_spine/Y clk]
  set room {}
  foreach corner {SS FF} {
    set mean [expr {[dict get $::balance(mean) $corner] + [dict get $shift $corner]}]
    lassign [dict get $::balance(ports) $corner] earliest latest
    set centre -inf
    foreach shard {u_shard0 u_shard1 u_shard2 u_shard3} {
      set centre [expr {max($centre, [arrival clk $shard/clk $corner] + ($earliest + $latest) / 2 - $mean)}]
    }
    dict set room $corner [expr {$::env(CLOCK_SHARD_AIM) - $centre}]
  }
  return $room
}

# The north shards hang from the trunk with no chain, so the spine waits until no shard's port
# registers lie past the aim at either corner, and is then made as early as that allows.
proc fit_spine {} {
  set tap [[ord::get_db_block] findInst clk_tap_spine]
  set room [spine_room]
  for {set count 0} {$count < 60 && min([dict get $room SS], [dict get $room FF]) < 0} {incr count} {
    delay_input $tap clk_balance_spine
    set room [spine_room]
  }
  for {} {$count < 60} {incr count} {
    set driver [[[[$tap findITerm A] getNet] getFirstOutput] getInst]
    if {![string match clk_balance_spine* [$driver getName]]} {
      break
    }
    undo_delay $driver
    set next [spine_room]
    if {min([dict get $next SS], [dict get $next FF]) < 0} {
      delay_input $tap clk_balance_spine
      break
    }
    set room $next
  }
  return $room
}

proc shard_lag {shard} {
  shard_offsets $shard $::balance(mean) $::balance(insertion)
}

proc aclk_lag {root} {
  set shift [moved $::balance(aclk_start) [$root getName]/Y aclk]
  set lag {}
  foreach corner {SS FF} {
    dict set lag $corner [expr {[dict get $::balance(aclk_mean) $corner] + [dict get $shift $corner] - [dict get $::balance(mean) $corner]}]
  }
  return $lag
}

# The shards' port registers and the aclk registers are brought to the spine registers' mean at SS
# and FF. Shards that come late hold the spine tap back first, the chains then bring each shard
# to the mean at the insertion delay of its view, and the taps fit each shard's port registers
# within the limit. A view written before the shard's own tree has no insertion delay, and its
# clock pin carries the shard's whole clock net, so there is nothing to balance to and the stage
# stops.
proc hand_made_clock_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_(trunk|tap|balance|sram)} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  get_cells $names
}

proc balance_clocks {} {
  set block [ord::get_db_block]
  unset_dont_touch [hand_made_clock_buffers]
  set ::balance(insertion) [dict create SS [view_insertion $::env(SHARD_SS_LIB)] FF [view_insertion $::env(SHARD_FF_LIB)]]
  if {[dict get $::balance(insertion) SS] <= 0 || [dict get $::balance(insertion) FF] <= 0} {
    error "the shard's views give no clock insertion delay: they were written before the shard's tree"
  }
  set ::balance(mean) [mean_of clk]
  puts [format "balance: spine registers' mean %.1f ps at SS, %.1f ps at FF" [dict get $::balance(mean) SS] [dict get $::balance(mean) FF]]

  set ::balance(ports) [dict create SS [port_latencies $::env(SHARD_SS_PORTS)] FF [port_latencies $::env(SHARD_FF_PORTS)]]
  set limit [expr {$::env(CLOCK_OFFSET_LIMIT) - $::env(CLOCK_OFFSET_GUARD)}]
  set ::balance(spine_start) [moved {SS 0 FF 0} clk_tap_spine/Y clk]
  fit_spine
  set shift [moved $::balance(spine_start) clk_tap_spine/Y clk]
  foreach corner {SS FF} {
    dict set ::balance(mean) $corner [expr {[dict get $::balance(mean) $corner] + [dict get $shift $corner]}]
  }
  puts [format "balance: spine moved by %+.1f ps at SS, %+.1f ps at FF" [dict get $shift SS] [dict get $shift FF]]

  foreach shard {u_shard0 u_shard1 u_shard2 u_shard3} {
    set before [shard_lag $shard]
    set after [adjust_chain [$block findInst clk_tap_$shard] clk_balance_$shard [list shard_lag $shard]]
    puts [format "balance: %s port registers %+.1f ps at SS, %+.1f ps at FF (before %+.1f, %+.1f)" $shard \
      [dict get $after SS] [dict get $after FF] [dict get $before SS] [dict get $before FF]]
  }

  # The chains move a shard in steps of about 22 ps at SS, and its port registers spread over some
  # 35 ps within a 60 ps window, so each shard tap takes the buffer whose window fits the limit at
  # both corners with its middle nearest the aim.
  set ::balance(spine_reference) [moved {SS 0 FF 0} clk_tap_spine/Y clk]
  foreach shard {u_shard0 u_shard1 u_shard2 u_shard3} {
    trim_tap $shard $limit
  }

  set root [[lindex [[[$block findBTerm aclk] getNet] getITerms] 0] getInst]
  while {[string match clk_balance_aclk* [$root getName]]} {
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getInst]
      }
    }
    set root $next
  }
  set ::balance(aclk_mean) [mean_of aclk]
  set ::balance(aclk_start) [moved {SS 0 FF 0} [$root getName]/Y aclk]
  set before [aclk_lag $root]
  set after [adjust_chain $root clk_balance_aclk [list aclk_lag $root]]
  puts [format "balance: aclk registers %+.1f ps at SS, %+.1f ps at FF (before %+.1f, %+.1f)" \
    [dict get $after SS] [dict get $after FF] [dict get $before SS] [dict get $before FF]]

  # trunk, taps, balance and SRAM clock buffers keep their sizes and places through repair
  set_dont_touch [hand_made_clock_buffers]
}

# the spine registers' mean as it stands, after the trims have moved the trunk's loads
proc current_mean {} {
  set shift [moved $::balance(spine_reference) clk_tap_spine/Y clk]
  set mean {}
  foreach corner {SS FF} {
    dict set mean $corner [expr {[dict get $::balance(mean) $corner] + [dict get $shift $corner]}]
  }
  return $mean
}

# how far the mean of a window's ends lies from the aim at the worse corner
proc aim_distance {window} {
  set distance 0.0
  foreach corner {SS FF} {
    lassign [dict get $window $corner] earliest latest
    set distance [expr {max($distance, abs(($earliest + $latest) / 2 - $::env(CLOCK_SHARD_AIM)))}]
  }
  return $distance
}

# how far a window reaches past the limit at the worse corner; negative when inside
proc window_excess {window limit} {
  set excess -inf
  foreach corner {SS FF} {
    lassign [dict get $window $corner] earliest latest
    set excess [expr {max($excess, $latest - $limit, -$limit - $earliest)}]
  }
  return $excess
}

# A shard tap tries its chain as it stands, one balance buffer shorter and one longer, each with
# every tap buffer, and keeps the best.
proc trim_tap {shard limit} {
  set tap [[ord::get_db_block] findInst clk_tap_$shard]
  $tap setPlacementStatus PLACED
  set chain clk_balance_$shard
  set best ""
  foreach step {0 -1 1} {
    set driver [[[[$tap findITerm A] getNet] getFirstOutput] getInst]
    if {$step == -1} {
      if {![string match $chain* [$driver getName]]} {
        continue
      }
      undo_delay $driver
    } elseif {$step == 1} {
      delay_input $tap $chain
    }
    foreach name $::env(TAP_BUFFERS) {
      $tap swapMaster [[ord::get_db] findMaster $name]
      refresh_parasitics
      set window [shard_window $shard [current_mean] $::balance(ports)]
      set key [list [expr {max([window_excess $window $limit], 0.0)}] [aim_distance $window]]
      if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] - 0.05 || \
          ([lindex $key 0] < [lindex $best_key 0] + 0.05 && [lindex $key 1] < [lindex $best_key 1])} {
        set best [list $step $name]
        set best_key $key
      }
    }
    if {$step == -1} {
      delay_input $tap $chain
    } elseif {$step == 1} {
      undo_delay [[[[$tap findITerm A] getNet] getFirstOutput] getInst]
    }
  }
  lassign $best step name
  if {$step == -1} {
    undo_delay [[[[$tap findITerm A] getNet] getFirstOutput] getInst]
  } elseif {$step == 1} {
    delay_input $tap $chain
  }
  $tap swapMaster [[ord::get_db] findMaster $name]
  refresh_parasitics
  set window [shard_window $shard [current_mean] $::balance(ports)]
  puts [format "balance: %s tap %s, chain %+d, port registers %+.1f to %+.1f ps at SS, %+.1f to %+.1f ps at FF" \
    $shard $name $step {*}[dict get $window SS] {*}[dict get $window FF]]
}

proc save_stage {} {
  write_db $::env(BUILD)/$::env(STAGE).odb
  write_def $::env(BUILD)/$::env(STAGE).def
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}
