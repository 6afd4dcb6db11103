# result lines of a timing session, its inputs and the design linked at one corner; the caller sets
# design, result, heading, passed and inputs
set lines [list $heading]
set failures 0
proc line {text} {
  lappend ::lines $text
  puts $text
}
proc failure {text} {
  line "FAIL $text"
  incr ::failures
}
proc finish {} {
  if {!$::failures} {
    line "PASS $::passed"
  }
  set channel [open $::result w]
  puts $channel [join $::lines \n]
  close $channel
  exit [expr {$::failures > 0}]
}

# with_output_to_variable runs its body in a scope of its own and swallows its errors
proc read_constraints {file} {
  set ::read_failed [catch {read_sdc $file} ::read_message]
}

file delete $result
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $inputs] {
  if {![file readable $file]} {
    failure "missing input: $file"
  }
}
if {$failures} {
  finish
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
if {![link_design $design]} {
  failure "$design does not link from $::env(CHECK_NETLIST)"
  finish
}
