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
# Nothing of the top stands beside or below the partitions, so the channels stay plain and
# the rows start at the strip.
set strip_floor [expr {round([dict get $plan band_y0] * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $strip_floor} {
    odb::dbRow_destroy $row
  }
}

# ADAPTER PINS
# Each ucie pin stands on the south edge right under the partition pin that it drives or reads.
set placed 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match ucie* $port]} {
    continue
  }
  set target {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "qos_part"} {
      lappend target $iterm
    }
  }
  if {[llength $target] != 1} {
    error "$port reaches [llength $target] partition pins, not exactly one"
  }
  set box [[lindex $target 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  place_pin -pin_name $port -layer M5 -location [list $x 0.0] -pin_size {0.024 0.3} -force_to_die_boundary
  incr placed
}
puts "floorplan: $placed adapter pins under their partition pins"

# RING STAGES
# Each sq_ring instance is fenced in a column of the ring band, found from the ring ports.
# The fences hold through global placement only (post_global_place.tcl).
proc stage_prefix {inst_name} {
  set cut [string last / $inst_name]
  if {$cut < 0} {
    error "$inst_name is not inside a ring stage instance"
  }
  return [string range $inst_name 0 [expr {$cut - 1}]]
}
set ring_in_net [[$block findBTerm "ring_in_data\[0\]"] getNet]
set ring_out_net [[$block findBTerm "ring_out_data\[0\]"] getNet]
set first_stage [stage_prefix [[[lindex [$ring_in_net getITerms] 0] getInst] getName]]
set second_stage [stage_prefix [[[$ring_out_net getFirstOutput] getInst] getName]]
if {$first_stage eq $second_stage} {
  error "ring_in and ring_out meet in one instance $first_stage"
}
set band_y0 [dict get $plan band_y0]
set band_y1 [dict get $plan band_y1]
foreach stage [list $first_stage $second_stage] column_x [dict get $plan ring_x] {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string first "$stage/" [$inst getName]] == 0} {
      lappend members $inst
      set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    }
  }
  # A third full: the placer pads every cell, and the tree and repair buffers come later.
  set column_w [expr {max(8.0, ceil($area / 0.33 / ($band_y1 - $band_y0)))}]
  set x0 [expr {round(($column_x - $column_w / 2) * $dbu)}]
  set x1 [expr {round(($column_x + $column_w / 2) * $dbu)}]
  set region [odb::dbRegion_create $block $stage]
  odb::dbBox_create $region $x0 [expr {round($band_y0 * $dbu)}] $x1 [expr {round($band_y1 * $dbu)}]
  set group [odb::dbGroup_create $region $stage]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: ring stage %s, %d cells, column %.1f um wide at x %.1f" \
    $stage [llength $members] $column_w $column_x]
}
