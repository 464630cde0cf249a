set target_util 53.0
set util_band 3.0
set max_channel 12.0
set target_aspect 3.5
set aspect_band 0.1

source [file join [file dirname [info script]] database.tcl]

set faults 0
proc fault {message} {
  global faults
  puts "FAIL: $message"
  incr faults
}

# PARTITION UTILIZATION
# Cells, taps and macros over the core, fill and decap aside, as sign-off counts it.
set part [open_block $::env(PART_ODB)]
set dbu [expr {double([$part getDbUnitsPerMicron])}]
set core [$part getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set cell_area 0.0
foreach inst [$part getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set util [expr {100.0 * $cell_area / $core_area}]
puts [format "outline partition core %.1f um2, cells %.1f um2, utilization %.2f%% (target %.0f%%)" \
  $core_area $cell_area $util $target_util]
if {abs($util - $target_util) > $util_band} {
  fault [format "partition utilization %.2f%% is not within %.0f points of %.0f%%" $util $util_band $target_util]
}

# DIE
set top [open_block $::env(TOP_ODB)]
set dbu [expr {double([$top getDbUnitsPerMicron])}]
set die [$top getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set aspect [expr {$width / $height}]
puts [format "outline die %.3f x %.3f um, %.4f mm2, aspect %.3f (target %.1f)" \
  $width $height [expr {$width * $height / 1e6}] $aspect $target_aspect]
if {abs($aspect - $target_aspect) > $aspect_band} {
  fault [format "aspect %.3f is not within %.1f of %.1f" $aspect $aspect_band $target_aspect]
}

# CHANNELS
# Partitions in module order along the south edge, west to east, with a channel between each
# pair. The channel is the gap between the instances' outlines.
set boxes {}
for {set index 0} {$index < 4} {incr index} {
  set inst [$top findInst u_part$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "qos_part"} {
    stop "u_part$index is not a qos_part in the top"
  }
  if {![$inst isPlaced]} {
    stop "u_part$index is not placed"
  }
  lappend boxes [$inst getBBox]
}
for {set index 1} {$index < 4} {incr index} {
  set west [lindex $boxes [expr {$index - 1}]]
  set east [lindex $boxes $index]
  set channel [expr {([$east xMin] - [$west xMax]) / $dbu}]
  puts [format "outline channel u_part%d to u_part%d %.3f um (limit %.0f)" [expr {$index - 1}] $index $channel $max_channel]
  if {$channel <= 0 || $channel > $max_channel} {
    fault [format "channel between u_part%d and u_part%d is %.3f um" [expr {$index - 1}] $index $channel]
  }
  if {[$east yMin] != [$west yMin]} {
    fault "u_part$index is not in line with u_part[expr {$index - 1}]"
  }
}
if {[[lindex $boxes 0] yMin] - [$die yMin] > ([[lindex $boxes 0] yMax] - [[lindex $boxes 0] yMin]) / 2} {
  fault "the partitions are not along the south edge"
}

if {$faults} {
  exit 1
}
puts "outline: freeze figures within their targets"
