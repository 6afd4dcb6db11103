source [file join [file dirname [info script]] common.tcl]
open_stage pdn

set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no scan_en net"
}

# flops on these clocks hold the test set-up and stay off the chains
set keep {}
foreach clock $::env(SCAN_SKIP_CLOCKS) {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set keep [[sta::sta_to_db_inst $cell] getName] 1
  }
}

# scan flops have QN only, so a Q flop gets an inverter behind it
proc scan_master_of {master_name} {
  if {![regexp {^DFF([HL])Q(N?)x(\d)_(ASAP7_75t_\w+)$} $master_name -> edge inverted drive suffix]} {
    return {}
  }
  list [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix] [expr {$inverted eq ""}] $suffix
}

proc swap_to_scan {inst scan_master add_inverter suffix scan_en} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  set output_pin [expr {$add_inverter ? "Q" : "QN"}]
  if {[dict exists $nets $output_pin]} {
    set output [dict get $nets $output_pin]
  } else {
    set output [odb::dbNet_create $block ${name}_QN]
  }
  if {$add_inverter} {
    set inverted [odb::dbNet_create $block ${name}_QN]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_$suffix] ${name}_inverter]
    [$inverter findITerm A] connect $inverted
    [$inverter findITerm Y] connect $output
    set output $inverted
  }
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_en

  # SI takes the flop's own output until the chains are stitched after global placement
  [$flop findITerm SI] connect $output
}

set swapped 0
set kept 0
set without_scan {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|ASYNC_DFF)} $master_name]} continue
  set scan [scan_master_of $master_name]
  if {$scan eq {}} {
    lappend without_scan [$inst getName]
    continue
  }
  if {[dict exists $keep [$inst getName]]} {
    incr kept
    continue
  }
  swap_to_scan $inst {*}$scan $scan_en
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped, $kept kept on $::env(SCAN_SKIP_CLOCKS), [llength $without_scan] without a scan cell"
foreach name $without_scan {
  puts "scan: no scan cell for $name"
}

save_stage
