# Places the named ports, or every port, shape for shape as a table from scripts/release_pins.py
# gives them.
proc place_pins_from_table {table_file {names {}}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set placed 0
  set table [open $table_file]
  while {[gets $table line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name layer x0 y0 x1 y1
    if {[llength $names] && $name ni $names} continue
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: no port $name"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus PLACED
    incr placed
  }
  close $table

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "pins: port [$bterm getName] is not in $table_file"
    }
  }
  puts "pins: $placed pins from $table_file"
}
