source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(TOP_FLOW)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_top_floorplan.rpt w]
proc say {channel text} {
  puts $text
  puts $channel $text
}

# DIE, CORE AND PARTITIONS
set die [$block getDieArea]
set core [$block getCoreArea]
say $report [format "die  %.3f x %.3f um, aspect %.3f" [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}] [expr {[$die dx] / double([$die dy])}]]
say $report [format "core %.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qos_part"} {
    lappend partitions [list [$inst getName] [$inst getBBox]]
  }
}
set previous {}
foreach entry [lsort -dictionary -index 0 $partitions] {
  lassign $entry name box
  set line [format "%-8s at %.3f %.3f, %.3f x %.3f um" $name [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
  if {$previous ne ""} {
    append line [format ", channel to the west %.3f um" [expr {([$box xMin] - [$previous xMax]) / double($dbu)}]]
  }
  say $report $line
  set previous $box
}

# CELLS
set own 0
set own_area 0.0
set vt [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  incr own
  set own_area [expr {$own_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    dict incr vt $flavour
  }
}
say $report [format "top cells %d (%.0f um2), LVT %d, RVT %d, SLVT %d (%.1f%%)" $own $own_area \
  [dict get $vt L] [dict get $vt R] [dict get $vt SL] [expr {100.0 * [dict get $vt SL] / max($own, 1)}]]

# WHERE THE UNITS LANDED
# The bounding box of each instance's cells, taken from the first level of the hierarchy.
set boxes [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first / $name]
  if {$cut < 0 || [[$inst getMaster] isBlock]} {
    continue
  }
  set unit [string range $name 0 [expr {$cut - 1}]]
  lassign [$inst getLocation] x y
  if {[dict exists $boxes $unit]} {
    lassign [dict get $boxes $unit] x0 y0 x1 y1 count
    dict set boxes $unit [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}] [incr count]]
  } else {
    dict set boxes $unit [list $x $y $x $y 1]
  }
}
dict for {unit box} $boxes {
  lassign $box x0 y0 x1 y1 count
  say $report [format "  %-24s %6d cells in x %.1f to %.1f, y %.1f to %.1f" $unit $count \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
say $report [format "setup at slow: WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
say $report [format "hold at fast: WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(REPORTS_DIR)/3_top_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1
