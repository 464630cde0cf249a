source $::env(TOP_FLOW)/bumps.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bumps [bump_sites [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set footprint 16.0

# M9 STRAPS UNDER EACH BUMP
# A bump feeds the M9 straps of its own net that lie under its footprint, at points 2 um
# apart along each strap, so the sources are the footprint and not the strap ends.
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net_name [list [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox xMax] / double($dbu)}] \
        [expr {[$sbox yMin] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}]]
    }
  }
}
set sources [dict create VDD {} VSS {}]
set map [open $::env(RESULTS_DIR)/bump_map.csv w]
puts $map "x_um,y_um,net,m9_points"
foreach bump $bumps {
  lassign $bump x y net_name
  set count 0
  foreach strap [dict get $straps $net_name] {
    lassign $strap x0 x1 y0 y1
    set centre [expr {($x0 + $x1) / 2.0}]
    if {abs($centre - $x) > $footprint / 2 || $y < $y0 || $y > $y1} {
      continue
    }
    foreach dy {-7.0 -5.0 -3.0 -1.0 1.0 3.0 5.0 7.0} {
      dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $centre [expr {$y + $dy}]]
      incr count
    }
  }
  if {!$count} {
    error "bump at $x $y ($net_name) has no $net_name strap on M9 under it"
  }
  puts $map [format "%.3f,%.3f,%s,%d" $x $y $net_name $count]
}
close $map

set toml [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $toml {[power]}
foreach net_name {VDD VSS} {
  puts $toml "sources.$net_name = \["
  puts $toml "  [join [dict get $sources $net_name] ",\n  "],"
  puts $toml "\]"
}
close $toml
puts "bump map: [llength $bumps] bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points"
