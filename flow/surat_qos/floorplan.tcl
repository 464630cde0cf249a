source $::env(TOP_FLOW)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [top_plan {*}[lef_size $::env(PART_LEF) qos_part]]

# PARTITIONS
# Module order runs west to east, so the instances are sorted by name (u_part0 to u_part3).
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qos_part"} {
    lappend partitions [list [$inst getName] $inst]
  }
}
if {[llength $partitions] != 4} {
  error "expected four qos_part instances, found [llength $partitions]"
}
set partitions [lsort -dictionary -index 0 $partitions]
foreach entry $partitions x [dict get $plan part_x] {
  lassign $entry name inst
  place_inst -name $name -origin [list $x [dict get $plan part_y]] -orientation R0 -status FIRM
}

# STATISTICS MACROS
# Both stand at the north edge in the middle, pins facing each other across the statistics logic.
set stats_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend stats_macros [list [$inst getName] $inst]
  }
}
if {[llength $stats_macros] != 2} {
  error "expected two fakeram7_256x32 instances, found [llength $stats_macros]"
}
set stats_macros [lsort -dictionary -index 0 $stats_macros]
set macro_master [[lindex $stats_macros 0 1] getMaster]
set macro_w [expr {[$macro_master getWidth] / double($dbu)}]
set macro_h [expr {[$macro_master getHeight] / double($dbu)}]
set macro_gap 30.0
set middle [expr {[dict get $plan die_w] / 2.0}]
set macro_y [expr {floor(([lindex [dict get $plan core] 3] - 2.0 - $macro_h) / 0.048) * 0.048}]
set west_x [expr {round(($middle - $macro_gap / 2 - $macro_w) / 0.054) * 0.054}]
set east_x [expr {round(($middle + $macro_gap / 2) / 0.054) * 0.054}]
place_inst -name [lindex $stats_macros 0 0] -origin [list $west_x $macro_y] -orientation MY -status FIRM
place_inst -name [lindex $stats_macros 1 0] -origin [list $east_x $macro_y] -orientation R0 -status FIRM
if {$macro_y < [dict get $plan band_y1] + 2.0} {
  error "statistics macros at y $macro_y reach into the ring band"
}

# ROWS
# The top's logic stands in the strip. Below the partitions a band of rows holds the adapter
# port buffers and their hold repair, and the channels stay plain.
set strip_floor [expr {round([dict get $plan band_y0] * $dbu)}]
set port_band_top [expr {round([dict get $plan part_y] * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $strip_floor && [$box yMax] > $port_band_top} {
    odb::dbRow_destroy $row
  }
}

# ADAPTER PINS
# Each ucie pin stands on the south edge right under the partition pin of the same name
# without the module digit (ucie2_tx_valid over u_part2/ucie_tx_valid), so that its port
# buffer lands in the band between them. The flit bits that no partition drives stay
# dont-touch: their tie cells are in the strip (post_cts.tcl).
set placed 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^ucie([0-3])_(.+)$} $port -> k bit_name]} {
    continue
  }
  set pin_name ucie_$bit_name
  set target [[lindex $partitions $k 1] findITerm $pin_name]
  if {$target eq "NULL"} {
    error "$port has no pin $pin_name on [lindex $partitions $k 0]"
  }
  set box [$target getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  place_pin -pin_name $port -layer M5 -location [list $x 0.0] -pin_size {0.024 0.3} -force_to_die_boundary
  set net [$bterm getNet]
  if {[lsearch -exact [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}] qos_part] < 0} {
    $net setDoNotTouch 1
  }
  incr placed
}
puts "floorplan: $placed adapter pins under their partition pins"

# SCAN FLOPS
# The swap creates new flop instances, so it comes before the fences that list them.
source $::env(TOP_FLOW)/../scripts/scan_swap.tcl

# FENCES
# The ring stages and the shared units are fenced through global placement only
# (post_global_place.tcl). Each unit is the top-level instance found from a net that it
# drives or reads.
proc unit_of {inst} {
  set name [$inst getName]
  set cut [string first / $name]
  if {$cut < 0} {
    error "$name is not inside a unit instance"
  }
  return [string range $name 0 [expr {$cut - 1}]]
}

proc fence {block name units box} {
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $units [lindex [split [$inst getName] /] 0]] >= 0} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "floorplan: fence %s (%s), %d cells in x %.1f to %.1f, y %.1f to %.1f" \
    $name [join $units {, }] $count $x0 $x1 $y0 $y1]
}

# Units that drive the inputs of an instance, through at most depth levels of logic.
proc fanin_units {inst depth} {
  set units {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[string first / [$driver getName]] > 0} {
      lappend units [unit_of $driver]
    }
    if {$depth > 1 && ![[$driver getMaster] isSequential]} {
      lappend units {*}[fanin_units $driver [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $units]
}

proc unit_area {block units} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $units [lindex [split [$inst getName] /] 0]] >= 0} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  return $area
}

# RING STAGES
# One column of the ring band each, at a third and two thirds of the die width. A column is a
# third full: the placer pads every cell, and the tree and repair buffers come later.
set ring_in_net [[$block findBTerm "ring_in_data\[0\]"] getNet]
set ring_out_net [[$block findBTerm "ring_out_data\[0\]"] getNet]
set first_stage [unit_of [[lindex [$ring_in_net getITerms] 0] getInst]]
set second_stage [unit_of [[$ring_out_net getFirstOutput] getInst]]
if {$first_stage eq $second_stage} {
  error "ring_in and ring_out meet in one instance $first_stage"
}
set band_y0 [dict get $plan band_y0]
set band_y1 [dict get $plan band_y1]
foreach stage [list $first_stage $second_stage] column_x [dict get $plan ring_x] {
  set column_w [expr {max(8.0, ceil([unit_area $block $stage] / 0.33 / ($band_y1 - $band_y0)))}]
  fence $block $stage $stage [list [expr {$column_x - $column_w / 2}] $band_y0 \
    [expr {$column_x + $column_w / 2}] $band_y1]
}

# SHARED UNITS
# The configuration decoder, the broker, the statistics and their BIST serve all four modules,
# so they stand in the middle of the strip's north half, around the statistics macros, a third
# full.
set first_partition [lindex $partitions 0 1]
set stats_unit [lindex [split [lindex $stats_macros 0 0] /] 0]
set shared [list \
  [unit_of [[[[$first_partition findITerm cfg_rsp_valid] getNet] getFirstOutput] getInst]] \
  [unit_of [[[[$first_partition findITerm brk_grant_valid] getNet] getFirstOutput] getInst]] \
  $stats_unit]

# The statistics macros' BIST is the other unit in the fan-in of a macro's address pin.
set address_mux [[[[[lindex $stats_macros 0 1] findITerm "addr_in\[0\]"] getNet] getFirstOutput] getInst]
foreach unit [fanin_units $address_mux 3] {
  if {$unit ni $shared} {
    lappend shared $unit
  }
}

set north_y0 $band_y1
set north_y1 [lindex [dict get $plan core] 3]
set shared_w [expr {max(80.0, ceil([unit_area $block $shared] / 0.33 / ($north_y1 - $north_y0)))}]
fence $block shared $shared [list [expr {$middle - $shared_w / 2}] $north_y0 \
  [expr {$middle + $shared_w / 2}] $north_y1]
