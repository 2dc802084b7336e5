# The cells in the same row as a given cell and in the rows beside it, within 2 um of it, for the ECO sessions.
set block [ord::get_db_block]
set reach [expr {2 * [$block getDefUnits]}]
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc neighbours {inst} {
  global rows row_height reach
  set box [$inst getBBox]
  set found {}
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if {![dict exists $rows $y]} {
      continue
    }
    foreach entry [dict get $rows $y] {
      lassign $entry x0 x1 other
      if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} {
        lappend found $other
      }
    }
  }
  return $found
}
