source [file join [file dirname [info script]] common.tcl]

# one corner a session, so the fast view never takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUILD)/$source.odb
read_sdc $::env(VIEWS_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set views $::env(VIEWS)
set name $::env(DESIGN)
file mkdir $views
if {$source in {drt fill final}} {
  extract_routed $views/${name}_$corner.spef
} else {
  estimate_parasitics -placement
}
if {$source in {cts grt drt fill final}} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC_FILE)
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}

# Clock latency of the port registers, at the slew that the top's tap gives the clock pin. The
# top aims its shard taps at these, since they spread over some 35 ps, mostly after the view's
# insertion delay.
if {$source in {cts grt drt fill final}} {
  set_input_transition 12 [get_ports $::env(CLOCK_PORT)]
  set clock_pins {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    dict set clock_pins [get_name [get_cells -of_objects $pin]] $pin
  }
  set interface [get_ports {fill_* verdict_* purge_* firm_upd_* firm_purge_* cfg_*}]
  set latencies {}
  foreach pin [concat [get_fanout -from [get_ports $interface -filter "direction == input"] -endpoints_only] \
                      [get_fanin -to [get_ports $interface -filter "direction == output"] -startpoints_only]] {
    set cell [get_name [get_cells -of_objects $pin]]
    if {![dict exists $clock_pins $cell]} {
      continue
    }
    with_output_to_variable text { report_arrival -digits 3 [dict get $clock_pins $cell] }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clock arrival at [get_full_name [dict get $clock_pins $cell]]: $text"
    }
    dict set latencies $cell [expr {($early + $late) / 2}]
  }
  if {![dict size $latencies]} {
    error "no port registers on $::env(CLOCK_PORT)"
  }
  set values [dict values $latencies]
  set channel [open $views/${name}_$corner.ports w]
  puts $channel [format "registers %d earliest %.2f latest %.2f" [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  close $channel
}
