# BUMP ARRAY
# Bumps stand at a 50 um pitch over the whole die, centred, VDD and VSS alternating in both
# directions. Returns {x y net} for each bump, in um.
proc bump_sites {die_w die_h} {
  set pitch 50.0
  set columns [expr {int(floor($die_w / $pitch))}]
  set rows [expr {int(floor($die_h / $pitch))}]
  set x0 [expr {($die_w - ($columns - 1) * $pitch) / 2.0}]
  set y0 [expr {($die_h - ($rows - 1) * $pitch) / 2.0}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend sites [list [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}] $net]
    }
  }
  return $sites
}
