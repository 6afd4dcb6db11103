set design $::env(ARRIVALS_DESIGN)
set sdc $::env(ARRIVALS_SDC)
set out $::env(ARRIVALS_OUT)

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

file delete $out
foreach file [concat $::env(ARRIVALS_LIBS) $::env(ARRIVALS_NETLIST) $::env(ARRIVALS_SPEF) $sdc] {
  if {![file readable $file]} {
    fail "missing input: $file"
  }
}

foreach lib $::env(ARRIVALS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ARRIVALS_NETLIST)
if {![link_design $design]} {
  fail "$design does not link from $::env(ARRIVALS_NETLIST)"
}
if {[catch {read_spef $::env(ARRIVALS_SPEF)} message]} {
  fail "$::env(ARRIVALS_SPEF) is not read: $message"
}

# the project's constraints as the sign-off reads them, on the routed tree
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc is not read: $message"
}
set_propagated_clock [all_clocks]

# Each clock that a budget counts from, with the rising arrival of every register that
# at_mean_arrival ranks. The session holds one corner, as the sign-off's do, and the corners are
# merged when the file is written.
set clocks [lsort -unique [lmap key [array names ::clock_arrival::chosen] {lindex [split $key ,] 0}]]
if {![llength $clocks]} {
  fail "$sdc resolved no reference pin"
}
set lines {}
foreach clock $clocks {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    fail "$clock has arrivals at [dict size $means] corners"
  }
  set corner [lindex [dict keys $means] 0]
  lappend lines [list mean $name [dict get $means $corner]]
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising $name $corner]} {
      lappend lines [list pin $name [get_full_name $pin] [dict get $rising $name $corner]]
    }
  }
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  lappend lines [list chosen $clock [string range $key [string length $clock,] end]]
}

set channel [open $out.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $out.new $out
puts "$out: [llength $lines] lines for [join $clocks {, }]"
