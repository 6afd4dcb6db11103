set_thread_count $::env(THREADS)

set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set design $::env(DESIGN)
set arcs_file $::env(COMPARE_ARCS)

# An arc may differ from the layout by 5 ps or 2%, whichever is larger. 5 ps stays inside the 8 ps
# hold uncertainty that the chip carries at every port, and 2% is left for interpolation between
# the index points of the long clock-to-output tables.
set tolerance_ps 5.0
set tolerance_share 0.02

proc fail {text} {
  puts "FAIL $text"
  if {[info exists ::env(COMPARE_TABLE)]} {
    set channel [open $::env(COMPARE_TABLE) w]
    puts $channel "FAIL $text"
    close $channel
  }
  exit 1
}

proc need {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "missing input: $file"
    }
  }
}

# the clock and edge that a path starts or ends on, with an inverted clock as the other edge
proc clock_edge {name edge} {
  if {[string index $name end] eq "'"} {
    set name [string range $name 0 end-1]
    set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
  }
  return $name/$edge
}

# One path report of OpenSTA's full format, read into the arc it measures. A setup or hold arc is
# taken between the port and the capture clock's edge at the clock port, so the clock tree inside,
# the library check and the uncertainty and pessimism lines are all accounted for. A clock-to-output
# arc is the output's arrival after the launch edge.
proc read_path {text port direction} {
  if {[string match "*No paths found*" $text]} {
    return [list none - -]
  }
  set clocks {}
  set port_time ""
  set arrival ""
  set required ""
  set uncertainty 0.0
  set pessimism 0.0
  set exception 0
  set endpoint_port 0
  set startpoint_port 0
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: \S+ \(input port} $line]} {
      set startpoint_port 1
    } elseif {[regexp {^Endpoint: \S+ \(output port} $line]} {
      set endpoint_port 1
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> delay time name edge]} {
      lappend clocks [list [clock_edge $name $edge] $time]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(max_delay|min_delay)} $line]} {
      set exception 1
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> uncertainty]} {
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> pessimism]} {
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^] (\S+) \((in|out)\)} $line -> delay time name]} {
      if {$name eq $port && $port_time eq ""} {
        set port_time $time
      }
    } elseif {$arrival eq "" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> arrival]} {
    } elseif {$required eq "" && [regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> required]} {
    }
  }
  if {$exception} {
    return [list exception - -]
  }
  if {$arrival eq "" || $port_time eq ""} {
    error "path report for $port not understood: [string range $text 0 400]"
  }
  if {$startpoint_port && $endpoint_port} {
    return [list combinational - [expr {$arrival - $port_time}]]
  }
  if {$direction eq "output"} {
    if {[llength $clocks] < 1} {
      error "no launch clock in the path to $port"
    }
    lassign [lindex $clocks 0] clock edge_time
    return [list clock_to_output $clock [expr {$arrival - $edge_time}]]
  }
  if {[llength $clocks] < 1 || $required eq ""} {
    error "no capture clock in the path from $port"
  }
  lassign [lindex $clocks end] clock edge_time
  set check [expr {$required - $edge_time - $uncertainty - $pessimism}]
  set delay [expr {$arrival - $port_time}]
  if {[string match "*Path Type: max*" $text]} {
    return [list setup $clock [expr {$delay - $check}]]
  }
  return [list hold $clock [expr {$check - $delay}]]
}

proc measure_ports {ports} {
  set rows {}
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set end [expr {$direction eq "output" ? "to" : "from"}]
    foreach path_delay {max min} {
      foreach transition {rise fall} {
        with_output_to_variable text {
          report_checks -path_delay $path_delay -${transition}_$end $port -format full -digits 3
        }
        lassign [read_path $text $name $direction] kind clock arc
        lappend rows [list $name $direction $path_delay/$transition $kind $clock $arc]
      }
    }
  }
  return $rows
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  lsort -unique $names
}

# layout side
if {$side eq "layout"} {
  set layout $::env(COMPARE_LAYOUT)
  set spef $::env(COMPARE_SPEF)
  need [concat $::env(${corner}_LIB_FILES) $layout $spef $::env(VIEWS_SDC_FILE)]
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty $lib
  }
  read_db $layout
  if {[catch {read_spef $spef} message]} {
    fail "$spef is not read: $message"
  }
  set ::clock_tree_built 1
  if {[catch {read_sdc $::env(VIEWS_SDC_FILE)} message]} {
    fail "$::env(VIEWS_SDC_FILE) is not read on the layout: $message"
  }
  set_propagated_clock [all_clocks]

  if {[catch {measure_ports [concat [all_inputs -no_clocks] [all_outputs]]} rows]} {
    fail $rows
  }
  set channel [open $arcs_file w]
  puts $channel "# $design $layout with $spef at $corner"
  foreach name [clock_ports] {
    puts $channel [list $name input clock clock - -]
  }
  foreach row $rows {
    puts $channel $row
  }
  close $channel
  puts "[llength $rows] layout arcs written to $arcs_file"
  exit 0
}

# view side: the view alone in a netlist with the layout's ports, under the same constraints
set view $::env(COMPARE_VIEW)
set reference $::env(COMPARE_REFERENCE)
set table $::env(COMPARE_TABLE)
file delete $table
need [concat $::env(${corner}_LIB_FILES) $view $reference $::env(VIEWS_SDC_FILE)]

set layout_rows {}
set channel [open $reference]
set header [string range [gets $channel] 2 end]
set clock_names {}
while {[gets $channel line] >= 0} {
  if {[lindex $line 2] eq "clock"} {
    lappend clock_names [lindex $line 0]
  } else {
    lappend layout_rows $line
  }
}
close $channel
if {![llength $layout_rows]} {
  fail "no layout arcs in $reference"
}

set buses {}
set directions {}
foreach row $layout_rows {
  lassign $row name direction
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set directions $name $direction
  }
}
foreach name $clock_names {
  dict set directions $name input
}
set netlist [file rootname $arcs_file].v
set channel [open $netlist w]
puts $channel "module ${design}_view ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
  if {[dict exists $buses $name]} {
    set bits [dict get $buses $name]
    puts $channel "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
  } else {
    puts $channel "  $direction $name;"
  }
}
set connections [lmap name [dict keys $directions] {string cat ".$name" "($name)"}]
puts $channel "  $design u_view ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_liberty $view
if {![llength [get_lib_cells -quiet */$design]]} {
  fail "$view holds no cell $design"
}
read_verilog $netlist
if {[catch {link_design -no_black_boxes ${design}_view} message] || ![llength [get_cells -quiet u_view]]} {
  fail "the view's netlist $netlist does not link: $message"
}
set view_pins [llength [get_pins u_view/*]]
set layout_ports [expr {[llength $layout_rows] / 4 + [llength $clock_names]}]
if {$view_pins != $layout_ports} {
  fail "the view has $view_pins pins and the layout $layout_ports ports"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(VIEWS_SDC_FILE)} message]} {
  fail "$::env(VIEWS_SDC_FILE) is not read on the view: $message"
}
set_propagated_clock [all_clocks]

if {[catch {measure_ports [concat [all_inputs -no_clocks] [all_outputs]]} view_rows]} {
  fail $view_rows
}
set channel [open $arcs_file w]
puts $channel "# $design view $view, corner $corner"
foreach row $view_rows {
  puts $channel $row
}
close $channel

# table
set view_arcs {}
foreach row $view_rows {
  lassign $row name direction path_delay kind clock arc
  dict set view_arcs $name,$path_delay [list $kind $clock $arc]
}

set lines {}
lappend lines "view $view against $header"
lappend lines "tolerance: [format %.0f $tolerance_ps] ps or [format %.0f [expr {100 * $tolerance_share}]]% of the layout's arc, whichever is larger"
lappend lines [format "%-24s %-8s %-15s %-10s %10s %10s %8s %6s  %s" port path arc clock layout view diff limit result]
set failed 0
set compared 0
set unjudged {}
set worst {}
foreach row $layout_rows {
  lassign $row name direction path_delay kind clock arc
  if {![dict exists $view_arcs $name,$path_delay]} {
    incr failed
    lappend lines [format "%-24s %-8s %-15s %-10s %10s %10s %8s %6s  %s" $name $path_delay $kind $clock $arc - - - "FAIL (no arc in the view)"]
    continue
  }
  lassign [dict get $view_arcs $name,$path_delay] view_kind view_clock view_arc
  set diff -
  set limit -
  if {$kind ne $view_kind || $clock ne $view_clock} {
    set result "FAIL (view: $view_kind $view_clock)"
    incr failed
  } elseif {$kind in {none exception}} {
    set result "not compared ($kind)"
    dict incr unjudged $kind
  } else {
    set diff [expr {$view_arc - $arc}]
    set limit [expr {max($tolerance_ps, $tolerance_share * abs($arc))}]
    incr compared
    if {abs($diff) > $limit} {
      set result FAIL
      incr failed
    } else {
      set result pass
    }
    if {![dict exists $worst $kind] || abs($diff) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $diff $name $path_delay]
    }
    set diff [format %+.1f $diff]
    set limit [format %.1f $limit]
    set arc [format %.1f $arc]
    set view_arc [format %.1f $view_arc]
  }
  lappend lines [format "%-24s %-8s %-15s %-10s %10s %10s %8s %6s  %s" $name $path_delay $kind $clock $arc $view_arc $diff $limit $result]
}

lappend lines "worst difference by arc:"
foreach kind {setup hold clock_to_output combinational} {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] diff name path_delay
    lappend lines [format "  %-15s %+8.1f ps at %s (%s)" $kind $diff $name $path_delay]
  } else {
    lappend lines [format "  %-15s none" $kind]
  }
}
dict for {kind count} $unjudged {
  lappend lines "  $count port arcs not compared: $kind"
}
if {$failed || !$compared} {
  lappend lines "FAIL $view: $failed of [llength $layout_rows] port arcs differ from the layout at $corner, $compared compared"
} else {
  lappend lines "PASS $view: $compared arcs within tolerance of the layout at $corner"
}

set channel [open $table w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$failed || !$compared}]
