set design $::env(CHECK_DESIGN)
set result $::env(CHECK_RESULT)
set gates $::env(CHECK_GATES)

set heading "# $design $::env(CHECK_LABEL) $::env(CHECK_SDC) $gates"
set passed "$::env(CHECK_LABEL) gates open"
set inputs [list $::env(CHECK_SDC) $gates]
source [file join [file dirname [info script]] check_session.tcl]

# The timer says, when it next updates, that each opened pin propagates 1: those lines are counted.
set held 0
proc unconstrained {} {
  with_output_to_variable report { check_setup -unconstrained_endpoints }
  set count 0
  foreach text [split [string trim $report] \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?} $text -> count]} {
      continue
    }
    if {[regexp {propagated logic value 1 differs from constraint value of 0 on pin \S+/SE\.$} $text]} {
      incr ::held
    } elseif {[string trim $text] ne ""} {
      failure "check_setup line not understood: $text"
    }
  }
  return $count
}

# the delivered shift file alone
with_output_to_variable said [list read_constraints $::env(CHECK_SDC)]
if {$::read_failed} {
  failure "$::env(CHECK_SDC) is not read: $::read_message"
  finish
}
if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
  failure "$::env(CHECK_SPEF) is not read: $message"
  finish
}
line "shift file alone: [unconstrained] unconstrained endpoints"

# then the gates opened
set channel [open $gates]
set pins [regexp -all -inline {get_pins \{[^{}]*\}} [read $channel]]
close $channel
with_output_to_variable said [list read_constraints $gates]
if {$::read_failed} {
  failure "$gates is not read: $::read_message"
  finish
}
foreach text [split [string trim $said] \n] {
  failure "$gates: $text"
}
if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
  failure "$::env(CHECK_SPEF) is not read again: $message"
  finish
}
set left [unconstrained]
line "gates open: $held clock gates, $left unconstrained endpoints"
if {$held != [llength $pins] || $held == 0} {
  failure "$held of [llength $pins] clock gates were held by the shift file"
}
if {$left} {
  failure "$left endpoints stay unconstrained with the gates open"
}

foreach {side_name flag} {setup -max hold -min} {
  with_output_to_variable text [list report_worst_slack $flag -digits 3]
  if {[regexp {worst slack (?:max|min) (-?[0-9.]+)} $text -> slack]} {
    line "$side_name $slack"
    if {$slack < 0} {
      failure "$side_name slack $slack ps with the gates open"
    }
  } else {
    failure "$side_name slack not understood: [string trim $text]"
  }
}
finish
