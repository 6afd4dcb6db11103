set_thread_count $::env(THREADS)

foreach lib $::env(SS_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_SOURCE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[llength $::env(ROUTING_ADJUSTMENT)] == 1} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
} else {
  foreach {layers adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}

set block [ord::get_db_block]
set out $::env(ECO_OUT)
file mkdir $out
file delete $out/eco.rpt

# every cell as it stands, to be compared once the nets are routed
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set before [cell_places]

# edit procedures
set touched {}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_iterm {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $::block $name
  lappend ::touched $name
  puts "eco: new net $name"
}

# an edit written for one build of the database must fail on another
proc eco_expect {inst_name pin net_name} {
  set net [[eco_iterm $inst_name $pin] getNet]
  set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
  if {$found ne $net_name} {
    error "eco: $inst_name/$pin is on $found, not $net_name"
  }
}

# Spares are dont_touch, which bars any change to their pins, so the mark is lifted for the edit
# and set again after it.
proc eco_held {object script} {
  set held [$object isDoNotTouch]
  $object setDoNotTouch 0
  uplevel 1 $script
  $object setDoNotTouch $held
}

proc eco_disconnect {inst_name pin} {
  set iterm [eco_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  lappend ::touched [$net getName]
  eco_held [$iterm getInst] {
    eco_held $net {
      $iterm disconnect
    }
  }
  puts "eco: $inst_name/$pin off [$net getName]"
}

proc eco_connect {inst_name pin net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  eco_disconnect $inst_name $pin
  set iterm [eco_iterm $inst_name $pin]
  eco_held [$iterm getInst] {
    eco_held $net {
      $iterm connect $net
    }
  }
  lappend ::touched $net_name
  puts "eco: $inst_name/$pin on $net_name"
}

# the edit file runs in a scope of its own, so that its variables leave the stage's alone
global_route -start_incremental
apply {{file} {source $file}} $::env(ECO_EDITS)
set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Only the touched nets lack wires, and the router keeps the others' sound wires. With no net
# touched there is nothing to route.
set started [clock seconds]
set drc_report $out/drc.rpt
file delete $drc_report
if {[llength $touched]} {
  detailed_route -output_drc $drc_report -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
} else {
  close [open $drc_report w]
}
set route_seconds [expr {[clock seconds] - $started}]
set channel [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel

# cells added, removed, moved or resized, fillers and taps included
set after [cell_places]
set changed {}
dict for {name place} $before {
  if {![dict exists $after $name]} {
    lappend changed "$name removed"
  } elseif {[lindex [dict get $after $name] 0] ne [lindex $place 0]} {
    lappend changed "$name resized to [lindex [dict get $after $name] 0]"
  } elseif {[dict get $after $name] ne $place} {
    lappend changed "$name moved"
  }
}
dict for {name place} $after {
  if {![dict exists $before $name]} {
    lappend changed "$name added"
  }
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$::env(DESIGN).spef
write_db $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $out/$::env(DESIGN).v

set lines [list "source $::env(ECO_SOURCE)" "edits $::env(ECO_EDITS)" \
  "nets touched: [llength $touched]" {*}[lmap name $touched {set name "  $name"}] \
  "detailed route: $route_seconds s" "router markers left: $markers" \
  "cells added, removed, moved or resized: [llength $changed]" {*}[lmap line $changed {set line "  $line"}]]
set failures {}
if {$markers > 0} {
  lappend failures "FAIL $markers router markers left (see $drc_report)"
}
if {[llength $changed] > 0} {
  lappend failures "FAIL the base layers changed: [llength $changed] cells"
}
if {[llength $touched] == 0} {
  lappend failures "FAIL the edits touched no net"
}
if {[llength $failures]} {
  lappend lines {*}$failures
} else {
  lappend lines "PASS metal-only ECO"
}
set channel [open $out/eco.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
