source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb 3_place.sdc
source $::env(TOP_FLOW)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/${stage}_top.rpt w]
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
    [expr {[$box yMin] / double($dbu)}] [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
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
# For each top-level instance, the x and y ranges that hold the middle 90% of its cells, so a
# few far repair buffers do not hide where the unit stands.
set spots [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first / $name]
  if {$cut < 0 || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend spots [string range $name 0 [expr {$cut - 1}]] [list $x $y]
}
proc middle_range {values dbu} {
  set values [lsort -integer $values]
  set count [llength $values]
  set low [lindex $values [expr {int(0.05 * $count)}]]
  set high [lindex $values [expr {int(0.95 * $count) - ($count > 1 ? 1 : 0)}]]
  return [format "%.1f to %.1f" [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}
foreach unit [lsort -dictionary [dict keys $spots]] {
  set points [dict get $spots $unit]
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  say $report [format "  %-10s %6d cells, 90%% in x %s, y %s" $unit [llength $points] \
    [middle_range $xs $dbu] [middle_range $ys $dbu]]
}

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
say $report [format "setup at slow: WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
say $report [format "hold at fast: WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]

# TIMING IN SIGN-OFF'S FUNCTIONAL MODE
# The flow leaves scan_en and test_mode free, so it also times the reset pins through the
# synchronizers' test bypass at the functional period. Sign-off's func mode holds both low.
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $::env(TOP_SDC)
say $report [format "func mode, setup at slow: WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
say $report [format "func mode, hold at fast: WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_top_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1
