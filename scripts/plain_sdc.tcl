set design $::env(SDC_DESIGN)
set mode_file $::env(SDC_MODE_FILE)
set out $::env(SDC_OUT)
set corner $::env(SDC_CORNER)
set arrivals_file $::env(SDC_ARRIVALS)

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

foreach file [list $mode_file $arrivals_file] {
  if {![file readable $file]} {
    fail "missing input: $file"
  }
}
file delete $out

# The pin that at_mean_arrival chose for each clock in the project's session at this corner, with
# its arrival and the mean. Each corner resolves on its own, so each gets a file of its own.
set means {}
set arrivals {}
set reference {}
set channel [open $arrivals_file]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[catch {lindex $line 0} kind]} {
    fail "$arrivals_file:$number: unparsed line"
  }
  if {$kind eq "mean" && [llength $line] == 3} {
    dict set means [lindex $line 1] [lindex $line 2]
  } elseif {$kind eq "pin" && [llength $line] == 4} {
    dict set arrivals [lindex $line 1] [lindex $line 2] [lindex $line 3]
  } elseif {$kind eq "chosen" && [llength $line] == 3} {
    dict set reference [lindex $line 1] [lindex $line 2]
  } else {
    fail "$arrivals_file:$number: unparsed line"
  }
}
close $channel
if {![dict size $reference]} {
  fail "no reference pin in $arrivals_file"
}
dict for {clock pin} $reference {
  if {![dict exists $arrivals $clock $pin] || ![dict exists $means $clock]} {
    fail "$arrivals_file: no arrival of $pin or no mean of $clock"
  }
}

proc describe {clock pin} {
  format "%s %.1f ps, mean %.1f ps" $::corner \
    [expr {1e12 * [dict get $::arrivals $clock $pin]}] [expr {1e12 * [dict get $::means $clock]}]
}

# The mode file is replayed in an interpreter of its own, in which every SDC command writes itself
# out with its variables and object lists resolved, and at_mean_arrival gives the pin chosen above.
set lines {}
set described {}
set objects {}
interp create flat

proc emit {text} {
  lappend ::lines $text
}

proc word {text} {
  if {[dict exists $::objects $text] || [regexp {^[-\w.*/]+$} $text]} {
    return $text
  }
  return "{$text}"
}

proc record {command args} {
  emit [join [concat $command [lmap arg $args {word $arg}]] " "]
}

proc object {command args} {
  if {$command in {all_inputs all_outputs all_clocks}} {
    if {[llength $args]} {
      error "$command with arguments: $args"
    }
    set text "\[$command\]"
  } else {
    if {[llength $args] != 1 || [string match -* [lindex $args 0]] || [regexp {[{}\\]} [lindex $args 0]]} {
      error "$command with options or braces: $args"
    }
    set text "\[$command {[regsub -all {\s+} [string trim [lindex $args 0]] " "]}\]"
  }
  dict set ::objects $text 1
  return $text
}

proc at_mean_arrival {clock} {
  if {![dict exists $::reference $clock]} {
    error "no reference pin for $clock"
  }
  set pin [dict get $::reference $clock]
  if {$clock ni $::described} {
    emit "# $clock budgets count from $pin, the register nearest the mean clock arrival: [describe $clock $pin]"
    lappend ::described $clock
  }
  return [list -clock $clock -reference_pin [object get_pins $pin]]
}

set sdc_commands {
  create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_clock_groups set_disable_timing
}
foreach command $sdc_commands {
  interp alias flat $command {} record $command
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks} {
  interp alias flat $command {} object $command
}
interp alias flat at_mean_arrival {} at_mean_arrival

proc blank {} {
  if {[llength $::lines] && [lindex $::lines end] ne ""} {
    emit ""
  }
}

proc flatten {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set previous [interp eval flat info script]
  interp eval flat [list info script $path]
  set command ""
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$command eq ""} {
      if {[string trim $line] eq ""} {
        blank
        continue
      }
      if {[string index [string trim $line] 0] eq "#"} {
        emit [string trim $line]
        continue
      }
      set first $number
    }
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    regexp {^\s*(\S+)} $command -> name
    if {$name eq "source" && [regexp {^\s*source\s+(.+?)\s*$} $command -> argument]} {
      set target [interp eval flat [list subst $argument]]
      # the procedures are replaced by the pins that they chose
      if {$target ne "/opt/signoff/sdc.tcl"} {
        flatten $target
      }
    } elseif {$name eq "set" || $name in $::sdc_commands} {
      if {[catch {interp eval flat $command} message]} {
        fail "$path:$first: $message"
      }
    } else {
      fail "$path:$first: unparsed command $name"
    }
    set command ""
  }
  if {$command ne ""} {
    fail "$path: incomplete command at the end"
  }
  interp eval flat [list info script $previous]
}

emit "# $design, mode [file rootname [file tail $mode_file]] at $corner, written from $mode_file on the routed layout"
emit "set_units -time ps -capacitance fF"
emit ""
flatten $mode_file
blank
emit "# the budgets count from registers of the routed tree"
emit "set_propagated_clock \[all_clocks\]"

set channel [open $out.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $out.new $out
dict for {clock pin} $reference {
  puts "$out: $clock from $pin, [describe $clock $pin]"
}
