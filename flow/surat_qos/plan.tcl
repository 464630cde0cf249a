# FLOORPLAN NUMBERS
# Every size of the top follows from the partition's abstract, so the die moves with it.
proc top_plan {part_w part_h} {
  set grid 0.576                        ;# common multiple of the M3, M5 and M7 pitches
  set row 0.27
  set channel_max 12.0
  set side_margin 5.0
  set south_margin 6.48                 ;# port buffer and hold rows under the partitions
  set core_margin 1.08
  set strip_min 80.0
  set band_rows 100                     ;# 27 um ring band
  set aspect 3.5

  # PARTITIONS
  set part_pitch [expr {floor(($part_w + $channel_max) / $grid) * $grid}]
  set part_x0 [expr {ceil($side_margin / $grid) * $grid}]
  set part_x {}
  for {set k 0} {$k < 4} {incr k} {
    lappend part_x [format %.3f [expr {$part_x0 + $k * $part_pitch}]]
  }

  # DIE
  set die_w [expr {ceil(([lindex $part_x end] + $part_w + $side_margin) / $grid) * $grid}]
  set die_h [expr {max($die_w / $aspect, $south_margin + $part_h + $strip_min)}]
  set die_h [expr {ceil($die_h / (4 * $row)) * 4 * $row}]

  # TOP STRIP
  # The top's cells stand in the strip alone, 2 um clear of the partitions. The ring band is
  # the strip's southern part.
  set strip_y [expr {$south_margin + $part_h}]
  set band_y0 [expr {ceil(($strip_y + 2.0) / $row) * $row}]
  set band_y1 [expr {$band_y0 + $band_rows * $row}]

  return [dict create \
    part_w $part_w part_h $part_h part_x $part_x part_y $south_margin \
    channel [format %.3f [expr {$part_pitch - $part_w}]] \
    die_w [format %.3f $die_w] die_h [format %.3f $die_h] \
    core [list $core_margin $core_margin [format %.3f [expr {$die_w - $core_margin}]] \
      [format %.3f [expr {$die_h - $core_margin}]]] \
    strip_y [format %.3f $strip_y] band_y0 [format %.3f $band_y0] band_y1 [format %.3f $band_y1] \
    ring_x [list [format %.3f [expr {$die_w / 3.0}]] [format %.3f [expr {2.0 * $die_w / 3.0}]]]]
}

# The partition's size from its abstract LEF.
proc lef_size {lef_file macro} {
  set channel [open $lef_file]
  set text [read $channel]
  close $channel
  if {![regexp "MACRO $macro\\s.*?SIZE\\s+(\[0-9.\]+)\\s+BY\\s+(\[0-9.\]+)\\s*;" $text -> width height]} {
    error "no SIZE for $macro in $lef_file"
  }
  return [list $width $height]
}
