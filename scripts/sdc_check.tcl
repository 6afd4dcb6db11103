set design $::env(CHECK_DESIGN)
set side $::env(CHECK_SIDE)
set sdc $::env(CHECK_SDC)
set result $::env(CHECK_RESULT)

set heading "# $design $::env(CHECK_LABEL) $side $sdc"
set passed "$::env(CHECK_LABEL) $side"
set inputs [list $sdc]
source [file join [file dirname [info script]] check_session.tcl]
if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
  failure "$::env(CHECK_SPEF) is not read: $message"
  finish
}

# The project's files resolve their budgets on the routed tree, as in the sign-off. The delivered
# file is read with nothing before or after it.
if {$side eq "project"} {
  set ::clock_tree_built 1
}
with_output_to_variable said [list read_constraints $sdc]
if {$::read_failed} {
  failure "$sdc is not read: $::read_message"
  finish
}
foreach text [split [string trim $said] \n] {
  if {[string match "Warning*" $text] || [string match "Error*" $text]} {
    failure "$sdc: $text"
  }
}
if {$side eq "project"} {
  set_propagated_clock [all_clocks]
}

# at_mean_arrival times the design while the project's files are read, and a load set after that
# is timed wrongly until the parasitics are read again
if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
  failure "$::env(CHECK_SPEF) is not read again: $message"
  finish
}

# OpenSTA warns only when a whole list matches nothing, so each pattern of the plain file is tried alone
if {$side eq "plain"} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  foreach {- command patterns} [regexp -all -inline {\[(get_ports|get_pins|get_cells|get_nets|get_clocks|get_lib_cells) \{([^{}]*)\}\]} $text] {
    foreach pattern $patterns {
      if {![llength [$command -quiet $pattern]]} {
        failure "$sdc: $command $pattern matches nothing"
      }
    }
  }
}

# ports: every one has a delay, except the clocks' own and those that a set_max_delay bounds
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
with_output_to_variable report { check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints }
set group ""
set missing {}
foreach text [split $report \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ (input|output) ports? missing set_(?:input|output)_delay} $text -> direction]} {
    set group "$direction ports missing set_${direction}_delay"
    continue
  }
  if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?} $text]} {
    set group "unconstrained endpoints"
    continue
  }
  if {[regexp {^\s+(\S+)$} $text -> name] && $group ne ""} {
    dict lappend missing $group $name
  } elseif {[string trim $text] ne ""} {
    failure "check_setup line not understood: $text"
    set group ""
  }
}
set bounded {}
if {[dict exists $missing "input ports missing set_input_delay"]} {
  foreach name [dict get $missing "input ports missing set_input_delay"] {
    if {$name in $clock_ports} {
      continue
    }
    with_output_to_variable path [list report_checks -from [get_ports $name] -path_delay max -format full]
    if {[regexp {\s(max_delay)\s} $path] && [string match "*slack*" $path]} {
      lappend bounded $name
    } else {
      failure "input $name has no input delay"
    }
  }
}
if {[dict exists $missing "output ports missing set_output_delay"]} {
  foreach name [dict get $missing "output ports missing set_output_delay"] {
    failure "output $name has no output delay"
  }
}
# Unconstrained endpoints are a property of the mode as much as of the file (in shift the timer
# passes no edge through a clock gate whose SE is held at 1), so the table holds their count to the project's.
set unconstrained {}
if {[dict exists $missing "unconstrained endpoints"]} {
  set unconstrained [dict get $missing "unconstrained endpoints"]
}
line "unconstrained endpoints: [llength $unconstrained][expr {[llength $unconstrained] ? ", first [lindex $unconstrained 0]" : ""}]"
set inputs [llength [all_inputs]]
set outputs [llength [all_outputs]]
line "ports: $inputs inputs, $outputs outputs, clocks [lsort -unique $clock_ports], bounded by set_max_delay: [expr {[llength $bounded] ? [join $bounded ", "] : "none"}]"

# worst slack
foreach {side_name flag} {setup -max hold -min} {
  with_output_to_variable text [list report_worst_slack $flag -digits 3]
  if {[regexp {worst slack (?:max|min) (-?[0-9.]+)} $text -> slack]} {
    line "$side_name $slack"
  } else {
    failure "$side_name slack not understood: [string trim $text]"
  }
}
finish
