set_thread_count $::env(THREADS)

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set shards $::env(FLAT_SHARDS)
set limit $::env(CLOCK_OFFSET_LIMIT)
set constraints [file join $::env(TOP_CONSTRAINTS) $mode.sdc]
set case [expr {[info exists ::env(FLAT_CASE)] ? $::env(FLAT_CASE) : ""}]

set lines {}
set failures {}
proc line {text} {
  lappend ::lines $text
  puts $text
}
proc check {passed text} {
  if {$passed} {
    line "PASS $text"
  } else {
    line "FAIL $text"
    lappend ::failures $text
  }
}
proc finish {} {
  if {[llength $::failures]} {
    line "FAIL flat timing: [llength $::failures] of its checks failed"
  } else {
    line "PASS flat timing"
  }
  set channel [open $::env(FLAT_REPORT) w]
  puts $channel [join $::lines \n]
  close $channel
  exit [expr {[llength $::failures] > 0}]
}

line "flat timing of $::env(TOP_DESIGN), mode $mode, corner $corner"

# inputs
if {![file exists $constraints]} {
  check 0 "no constraints for mode $mode ($constraints)"
  finish
}
set missing {}
foreach file [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(SHARD_NETLIST) $::env(TOP_SPEF) $::env(SHARD_SPEF) $case] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  check 0 "missing input: [join $missing {, }]"
  finish
}

# one corner per session
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
check [expr {![llength [get_lib_cells -quiet */$::env(SHARD_DESIGN)]]}] \
  "no timing view of $::env(SHARD_DESIGN) is read"

# the top's routed netlist with the shard's own netlist as a module
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SHARD_NETLIST)
if {![link_design -no_black_boxes $::env(TOP_DESIGN)]} {
  check 0 "$::env(TOP_DESIGN) does not link from $::env(TOP_NETLIST) and $::env(SHARD_NETLIST)"
  finish
}
foreach shard $shards {
  set cell [get_cells -quiet $shard]
  set leaves [llength [get_cells -quiet $shard/*]]
  check [expr {[llength $cell] == 1 && [get_property $cell ref_name] eq $::env(SHARD_DESIGN) && $leaves > 0}] \
    "$shard is linked as module $::env(SHARD_DESIGN) with $leaves cells"
}
if {[llength $failures]} {
  finish
}

# parasitics: the top's, and the shard's for each copy
line "parasitics: $::env(TOP_SPEF), and $::env(SHARD_SPEF) in each shard"
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  check 0 "$::env(TOP_SPEF) is not read: $message"
}
foreach shard $shards {
  if {[catch {read_spef -path $shard $::env(SHARD_SPEF)} message]} {
    check 0 "$::env(SHARD_SPEF) is not read into $shard: $message"
  }
}
if {[llength $failures]} {
  finish
}

# Every driver that has a load must have parasitics. Outputs left open, such as an adder's unused
# carry, have no net in either file and are not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)} $annotation \
        -> - unannotated partial partial_pins]} {
  check 0 "parasitic annotation report not understood: [string range $annotation 0 200]"
  finish
}
set bare {}
foreach name [regexp -all -inline {\S+} $unannotated] {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
set partial_pins [regexp -all -inline {\S+} $partial_pins]
check [expr {![llength $bare]}] "every driver with a load has parasitics ([llength $bare] without[expr {[llength $bare] ? ", first [lindex $bare 0]" : ""}])"
check [expr {![llength $partial_pins]}] "every net's parasitics reach all its loads ([llength $partial_pins] partial[expr {[llength $partial_pins] ? ", first [lindex $partial_pins 0]" : ""}])"

# The port budgets count from the mean clock arrival at the top's own registers, as in the top's
# own timing, where the shards are macros. The clock is therefore held at each shard's clock root
# while the constraints are read and the mean is taken, and let through afterwards.
set clock_roots {}
foreach shard $shards {
  lappend clock_roots {*}[get_pins -of_objects [get_nets $shard/clk] -filter "direction == input && is_hierarchical == 0"]
}
set ::clock_tree_built 1
set_disable_timing $clock_roots
read_sdc $constraints
set_propagated_clock [all_clocks]
set spine_mean [mean_clock_arrival clk]
unset_disable_timing $clock_roots
line [format "spine registers' mean clock arrival: %.1f ps" $spine_mean]

# the top's constraints name its own SRAM views only, and the shards' are typical only as well
set shard_srams [get_lib_cells [lmap name $::env(SHARD_MACROS) {string cat */ $name}]]
set_timing_derate -early 0.90 -cell_delay $shard_srams
set_timing_derate -late 1.10 -cell_delay $shard_srams

if {$case ne ""} {
  line "case: $case"
  source $case
}

# port registers of each shard against the spine's mean
proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2}
}

proc owner {pin} {
  set name [get_full_name $pin]
  string range $name 0 [expr {[string last / $name] - 1}]
}

set clock_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  dict set clock_pins [owner $pin] $pin
}

set interfaces {fill_* verdict_* purge_* firm_upd_* firm_purge_* cfg_*}
line [format "%-9s %9s %9s %9s %9s" shard registers earliest mean latest]
set worst_offset 0.0
foreach shard $shards {
  set names [lmap name $interfaces {string cat $shard/ $name}]
  set registers {}
  foreach pin [concat [get_fanout -from [get_pins $names -filter "direction == input"] -endpoints_only] \
                      [get_fanin -to [get_pins $names -filter "direction == output"] -startpoints_only]] {
    set inst [owner $pin]
    if {[string match $shard/* $inst] && [dict exists $clock_pins $inst]} {
      dict set registers $inst [expr {[arrival [dict get $clock_pins $inst]] - $spine_mean}]
    }
  }
  if {![dict size $registers]} {
    check 0 "$shard has no port registers on clk"
    continue
  }
  set values [dict values $registers]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  line [format "%-9s %9d %+9.1f %+9.1f %+9.1f" $shard [llength $values] $earliest $mean $latest]
  set worst [expr {abs($earliest) > abs($latest) ? $earliest : $latest}]
  if {abs($worst) > abs($worst_offset)} {
    set worst_offset $worst
  }
  check [expr {abs($worst) <= $limit}] [format "%s port registers within %s ps of the spine's mean (worst %+.1f ps)" $shard $limit $worst]
}

# slack, overall and by interface
proc parse {pattern command} {
  with_output_to_variable text { {*}$command }
  if {![regexp $pattern $text -> value]} {
    error "'$command' gave no figure: $text"
  }
  return $value
}

proc ps {value} {
  expr {[string is double -strict $value] ? [format %.1f $value] : "-"}
}

proc figures {side selection} {
  set ends [find_timing_paths -path_delay $side {*}$selection -group_path_count 1000000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  list $worst $total [llength $ends]
}

set selections {}
foreach {group patterns} {
  link {fill_* verdict_* purge_*}
  "firm stream" {firm_upd_*}
  "firm purge" {firm_purge_*}
  configuration {cfg_*}
} {
  set names {}
  foreach shard $shards {
    foreach pattern $patterns {
      lappend names $shard/$pattern
    }
  }
  dict set selections $group [list -through [get_pins $names]]
}
dict set selections "verdict and purge ports" [list -to [get_ports {s*_verdict_* s*_purge_*} -filter "direction == output"]]

set figures {}
foreach side {max min} {
  dict set figures all $side [list [parse {worst slack \S+ (\S+)} "report_worst_slack -$side -digits 3"] \
    [parse {tns \S+ (\S+)} "report_tns -$side -digits 3"] -]
  dict for {group selection} $selections {
    dict set figures $group $side [figures $side $selection]
  }
}

line [format "%-24s %10s %11s %6s %10s %11s %6s" paths "setup WNS" "setup TNS" ends "hold WNS" "hold TNS" ends]
dict for {group sides} $figures {
  lassign [dict get $sides max] setup_worst setup_total setup_ends
  lassign [dict get $sides min] hold_worst hold_total hold_ends
  line [format "%-24s %10s %11s %6s %10s %11s %6s" $group [ps $setup_worst] [ps $setup_total] $setup_ends \
    [ps $hold_worst] [ps $hold_total] $hold_ends]
}

# Checks, with the worst paths of each group for reading. The bars are the project's margins over
# the specification's zero, held in every mode and at both corners.
set margins {setup 10 hold 5}
set paths $::env(FLAT_PATHS)
file delete $paths
dict for {group sides} $figures {
  foreach side {max min} name {setup hold} {
    lassign [dict get $sides $side] worst total ends
    if {$ends eq "0"} {
      check 0 "$name on $group paths: none is constrained"
      continue
    }
    set margin [dict get $margins $name]
    check [expr {$worst >= $margin}] [format "%s on %s paths: worst %.1f ps (at least %s ps), total %.1f ps" $name $group $worst $margin $total]
    if {$group ne "all"} {
      report_checks -path_delay $side {*}[dict get $selections $group] -fields {slew cap} -digits 1 >> $paths
    }
  }
}

# one row of the summary table
set row [list $mode $corner [format %+.1f $worst_offset]]
foreach side {max min} {
  lappend row {*}[lmap value [lrange [dict get $figures all $side] 0 1] {ps $value}]
}
foreach group [dict keys $selections] {
  foreach side {max min} {
    lappend row [ps [lindex [dict get $figures $group $side] 0]]
  }
}
line "row [join $row] [expr {[llength $failures] ? "FAIL" : "PASS"}]"

finish
