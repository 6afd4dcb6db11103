set_thread_count $::env(THREADS)

proc read_libraries {} {
  foreach lib $::env(SS_LIB_FILES) {
    read_liberty $lib
  }
}

proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(${corner}_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_stage {previous {corners {}}} {
  if {[llength $corners]} {
    read_corner_libraries $corners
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

# Stages after the tree time setup at SS and hold at FF in one session. The port budgets count from
# the registers' mean clock arrival, so the constraints are read again once the wires are estimated.
proc open_clocked_stage {previous parasitics} {
  open_stage $previous {SS FF}
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics $parasitics
  follow_clock_tree
}

proc follow_clock_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# an optional script of the integration, such as scan stitching, named by a make variable and
# sourced at global level
proc run_hook {variable} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    puts "hook: $variable = $::env($variable)"
    uplevel #0 [list source $::env($variable)]
  }
}

# The platform bars the HB delay cells with every *xp* cell. Hold repair may use them, nothing else.
proc repair_hold {} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  set_dont_use $::env(HOLD_CELLS)
}

# extracted wires for the timer, by way of a SPEF file
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc save_stage {} {
  write_db $::env(BUILD)/$::env(STAGE).odb
  write_def $::env(BUILD)/$::env(STAGE).def
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_size {master} {
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc instances_of {master_pattern {name_regexp .}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [regexp -- $name_regexp [string map {\\ {}} [$inst getName]]]} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc report_stage {} {
  file mkdir $::env(BUILD)/reports
  set report $::env(BUILD)/reports/$::env(STAGE).rpt
  set cells 0
  set instances 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr instances
    set type [[$inst getMaster] getType]
    if {![string match *BLOCK* $type] && ![string match *WELLTAP* $type] && ![string match *ENDCAP* $type]} {
      incr cells
    }
  }
  with_output_to_variable text {
    puts "stage $::env(STAGE)"
    puts "instances $instances"
    puts "cells $cells"
    report_design_area
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
    report_checks -path_delay max -fields {fanout cap slew} -digits 1
  }
  set channel [open $report w]
  puts $channel $text
  close $channel
  puts $text
}
