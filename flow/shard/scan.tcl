source [file join [file dirname [info script]] common.tcl]
open_stage pdn

set block [ord::get_db_block]
set scan [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every plain flop becomes the scan flop, with SE on scan_en. SI is tied to the flop's own QN until
# the chains are stitched after global placement, which keeps the shift path's load and hold check
# close to the stitched one without adding cells.
set swapped 0
foreach flop [instances_of $::env(PLAIN_FLOPS)] {
  set name [$flop getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop
  set replacement [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    [$replacement findITerm $pin] connect $net
  }
  [$replacement findITerm SE] connect $scan_enable
  [$replacement findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan: $swapped flops swapped to [$scan getName]"

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "scan: [$inst getName] ([[$inst getMaster] getName]) stays a plain flop"
  }
}

global_connect
save_stage
