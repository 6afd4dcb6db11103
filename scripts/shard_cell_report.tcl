# Clock and cell figures of a shard layout at one corner. It fails when the hold-buffer area or the
# SLVT share breaks its limit, or when a figure can't be read.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set layout $::env(REPORT_LAYOUT)
set corner $::env(REPORT_CORNER)
set max_hold_share [setting MAX_HOLD_BUFFER_PCT 7]
set max_slvt_share [setting MAX_SLVT_PCT 28]
set hold_pattern [setting HOLD_BUFFER_PATTERN hold*]

foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $layout
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
read_sdc $::env(SDC_FILE)
set parasitics [setting REPORT_PARASITICS placement]
if {$parasitics eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $layout]_report_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -$parasitics
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# clock
set clock $::env(CLOCK_PORT)
# OpenROAD's reports fail on -clock, and the shard has one clock. Bodies are given as lists,
# because OpenROAD runs them where the script's variables can't be seen.
with_output_to_variable text { report_clock_latency -digits 1 }
if {![regexp {rise -> rise\s.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\n\s+([-\d.]+)\s+skew} $text -> earliest latest spread]} {
  puts $text
  fail "no rising latency in report_clock_latency"
}
foreach check {setup hold} {
  with_output_to_variable text [list report_clock_skew -$check -digits 1]
  if {![regexp "(\[-\\d.\]+) $check skew" $text -> skew($check)]} {
    puts $text
    fail "no $check skew in report_clock_skew"
  }
}

# Register latencies as sign-off's port budgets take them, without macros and clock gates. The
# helpers of /opt/signoff/sdc.tcl differ by timer: times in the session's unit, or in seconds.
# The first kind keeps the SRAM clock pins, which are dropped here by their cell.
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
if {[info commands ::clock_arrival::sinks] ne ""} {
  set latencies {}
  dict for {pin time} [lindex [dict values [::clock_arrival::sinks $clock]] 0] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} {
      lappend latencies $time
    }
  }
} else {
  lassign [::clock_arrival::measure $clock] - pins -
  set latencies [lmap {pin corners} $pins { sta::time_sta_ui [lindex [dict values $corners] 0] }]
}
if {![llength $latencies]} {
  fail "no register latencies of $clock"
}
set register_min [tcl::mathfunc::min {*}$latencies]
set register_max [tcl::mathfunc::max {*}$latencies]
set mean [mean_clock_arrival $clock]

# slack
foreach {side check} {max setup min hold} {
  with_output_to_variable text [list report_worst_slack -$side -digits 1]
  if {![regexp {worst slack \S+ ([-\d.]+)} $text -> worst($check)]} {
    puts $text
    fail "no worst $check slack"
  }
  with_output_to_variable text [list report_tns -$side -digits 1]
  if {![regexp {tns \S+ ([-\d.]+)} $text -> tns($check)]} {
    puts $text
    fail "no $check tns"
  }
}

# cells, without macros, taps and fillers
set cell_area 0.0
set cells 0
set slvt 0
set hold_area 0.0
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match $hold_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
if {$cells == 0} {
  fail "no standard cells in $layout"
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]

puts "layout $layout"
puts "corner $corner"
puts [format "clock %s registers: %d, latency %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $clock [llength $latencies] \
  $register_min $register_max $mean [expr {$register_max - $register_min}]]
puts [format "clock %s all pins: latency %.1f to %.1f ps" $clock $earliest $latest]
puts [format "clock %s skew: setup %.1f ps, hold %.1f ps" $clock $skew(setup) $skew(hold)]
puts [format "setup slack %.1f ps, tns %.1f ps" $worst(setup) $tns(setup)]
puts [format "hold slack %.1f ps, tns %.1f ps" $worst(hold) $tns(hold)]
puts [format "cells %d, area %.1f um2" $cells $cell_area]
puts [format "hold buffers %d, area %.1f um2, %.2f%% of cell area (limit under %s%%)" $hold_cells $hold_area $hold_share $max_hold_share]
puts [format "SLVT cells %d, %.2f%% of cells (limit %s%%)" $slvt $slvt_share $max_slvt_share]

set failed 0
if {$hold_share >= $max_hold_share} {
  puts "FAIL hold-buffer area [format %.2f $hold_share]% is not under $max_hold_share%"
  set failed 1
}
if {$slvt_share > $max_slvt_share} {
  puts "FAIL SLVT share [format %.2f $slvt_share]% is over $max_slvt_share%"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS cell report at $corner"
