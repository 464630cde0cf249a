set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set halo_x $::env(QOS_MACRO_HALO_X)
set row_min $::env(QOS_ROW_MIN)

# Round up to a grid that counts from the core's corner.
proc grid_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# GRIDS
# Macros sit on the site grid in x. In y they step by 2.16 um, a multiple of both the row height
# (0.27) and the M4 pitch (0.048), so that their M4 pins land on tracks.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set y_step 2.16

# MACROS BY MASTER
set banks {}
set regfiles {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend banks [$inst getName] }
    fakeregfile_128x64 { lappend regfiles [$inst getName] }
  }
}
if {[llength $banks] != 4 || [llength $regfiles] != 2} {
  utl::error FLW 901 "expected 4 fakeram7_64x256 and 2 fakeregfile_128x64, found [llength $banks] and [llength $regfiles]"
}
set banks [lsort -dictionary $banks]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set rf_master [[$block findInst [lindex $regfiles 0]] getMaster]
set rf_width [expr {[$rf_master getWidth] / double($dbu)}]
set rf_height [expr {[$rf_master getHeight] / double($dbu)}]

# RETURN BUFFER BANKS
# A 2 x 2 block flush with the west core edge. The west column is mirrored, so that the pins of
# all four banks (the macro's left edge) face the spine between the columns.
set west_x $core_x0
set east_x [grid_up [expr {$core_x0 + $bank_width + $::env(QOS_SPINE_WIDTH)}] $core_x0 $site_width]
set bank_pitch [expr {ceil($bank_height / $y_step - 1e-6) * $y_step}]
set lower_y [grid_up [expr {$core_y0 + ($core_height - $bank_pitch - $bank_height) / 2}] $core_y0 $y_step]
set upper_y [expr {$lower_y + $bank_pitch}]
place_macro -macro_name [lindex $banks 0] -location [list $west_x $lower_y] -orientation MY -exact
place_macro -macro_name [lindex $banks 1] -location [list $west_x $upper_y] -orientation MY -exact
place_macro -macro_name [lindex $banks 2] -location [list $east_x $lower_y] -orientation R0 -exact
place_macro -macro_name [lindex $banks 3] -location [list $east_x $upper_y] -orientation R0 -exact

# QUEUE AND TAG CONTEXT REGFILES
# Upright at the west edge of the east third, pins facing the spine. The row segment left between
# them and the east banks must keep its taps, so it is at least QOS_ROW_MIN long.
set rf_x [expr {max($east_x + $bank_width + 2 * $halo_x + $row_min,
                    $core_x0 + 2.0 * $core_width / 3 - $rf_width)}]
set rf_x [grid_up $rf_x $core_x0 $site_width]
set rf_pitch [expr {ceil($rf_height / $y_step - 1e-6) * $y_step}]
set rf_lower_y [grid_up [expr {$core_y0 + ($core_height - $rf_pitch - $rf_height) / 2}] $core_y0 $y_step]
set queue [lsearch -inline -glob $regfiles *queue*]
if {$queue eq ""} {
  set queue [lindex [lsort -dictionary $regfiles] 0]
}
set context [lsearch -inline -not -exact $regfiles $queue]
place_macro -macro_name $context -location [list $rf_x $rf_lower_y] -orientation R0 -exact
place_macro -macro_name $queue -location [list $rf_x [expr {$rf_lower_y + $rf_pitch}]] -orientation R0 -exact

foreach name [concat $banks $regfiles] {
  [$block findInst $name] setPlacementStatus FIRM
}

# PINS
# The spine lies between the bank columns, and the east third holds the request path.
set spine_x0 [expr {$west_x + $bank_width}]
set spine_x1 $east_x
set east_third_x0 [expr {$core_x0 + 2.0 * $core_width / 3}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}
set rx_pins [port_names ucie_rx_*]
set tx_pins [port_names ucie_tx_*]
set r_pins [port_names noc_r_*]
set ar_pins [port_names noc_ar_*]
set middle_pins {}
foreach name [port_names *] {
  if {![regexp {^(ucie_rx_|ucie_tx_|noc_r_|noc_ar_)} $name]} {
    lappend middle_pins $name
  }
}

set_io_pin_constraint -pin_names $rx_pins -region bottom:$spine_x0-$spine_x1 -group -order
set_io_pin_constraint -pin_names $tx_pins -region bottom:$east_third_x0-$die_x1 -group -order
set_io_pin_constraint -pin_names $r_pins -region top:$spine_x0-$spine_x1 -group -order
set_io_pin_constraint -pin_names $ar_pins -region top:$east_third_x0-$die_x1 -group -order
set_io_pin_constraint -pin_names $middle_pins -region top:$spine_x1-$east_third_x0 -group -order
place_pins -hor_layers M4 -ver_layers M5 \
  -min_distance 2 -min_distance_in_tracks

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
