# A spare tie-high cell changes places with the fillers on its right, so the layout stays legal
# and no net changes, but one cell has moved.
set spare {}
foreach inst [$::block getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]] && [string match TIEHI* [[$inst getMaster] getName]]} {
    lappend spare [$inst getName]
  }
}
set spare [$::block findInst [lindex [lsort -dictionary $spare] 0]]
set box [$spare getBBox]
set width [expr {[$box xMax] - [$box xMin]}]

# fillers from its right edge on, until they are at least as wide as the spare
set beside {}
foreach inst [$::block getInsts] {
  set other [$inst getBBox]
  if {[$other yMin] == [$box yMin] && [$other xMin] >= [$box xMax] && [$other xMin] < [$box xMax] + 2 * $width} {
    lappend beside [list [$other xMin] $inst]
  }
}
set right {}
set edge [$box xMax]
foreach entry [lsort -integer -index 0 $beside] {
  lassign $entry x inst
  if {$edge - [$box xMax] >= $width} {
    break
  }
  if {$x != $edge || [[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
    error "no fillers of [expr {$width}] dbu beside [$spare getName]"
  }
  lappend right $inst
  set edge [[$inst getBBox] xMax]
}
set covered [expr {$edge - [$box xMax]}]

foreach inst $right {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x - $width}] $y
}
lassign [$spare getLocation] x y
$spare setLocation [expr {$x + $covered}] $y
puts "eco: [$spare getName] moved by $covered dbu, [llength $right] fillers by -$width"
