source [file join [file dirname [info script]] common.tcl]
open_clocked_stage fill extract
report_stage

# Where a spine M5 strap ends inside an M6 strap, the grid's end via covers only part of the
# strap, and its M6 juts out of the strap's edge (M6.AUX.3 in the first whole sign-off). Those
# vias are removed: each strap keeps its full vias on the other M6 straps it crosses. Moving the
# straps' ends by a smaller macro halo moved the placement, and link setup then missed by 140 ps.
set strap_width [ord::microns_to_dbu 0.288]
set partial {}
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      if {[[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6" \
          && [$box yMax] - [$box yMin] < $strap_width} {
        lappend partial $box
      }
    }
  }
}
foreach box $partial {
  odb::dbSBox_destroy $box
}
puts "final: [llength $partial] partial M5 to M6 grid vias removed"

# hand-off netlist without fillers and taps, and the constraints as read on the routed top
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(BUILD)/final.v
write_sdc $::env(BUILD)/final.sdc

save_stage
