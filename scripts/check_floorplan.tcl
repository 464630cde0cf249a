read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set stage $::env(STAGE)
set faults 0

proc fault {message} {
  global faults
  puts "FAIL: $message"
  incr faults
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

# FLOW SETTINGS
# Only plain 'export NAME = value' lines are read, after continuation lines are joined.
set channel [open $::env(CONFIG)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set settings [dict create]
foreach line [split $text \n] {
  if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
foreach name {MAX_ROUTING_LAYER QOS_MACRO_HALO_X QOS_MACRO_HALO_Y QOS_ROW_MIN SCAN_CHAINS SCAN_SKIP} {
  if {![dict exists $settings $name]} {
    fault "$name is not set in $::env(CONFIG)"
    dict set settings $name {}
  }
}
set halo_x [expr {[dict get $settings QOS_MACRO_HALO_X] * $dbu}]
set halo_y [expr {[dict get $settings QOS_MACRO_HALO_Y] * $dbu}]
set row_min [expr {[dict get $settings QOS_ROW_MIN] * $dbu}]

# ROUTING LAYERS
# Signal routing ends at M6, and so do the supply pins that the top reaches from M7.
if {[dict get $settings MAX_ROUTING_LAYER] ne "M6"} {
  fault "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M6"
}
set top_level [[[$block getTech] findLayer M6] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}

# UTILIZATION
# Cells, taps and macros over the core, fill and decap aside, as sign-off counts it. The band
# binds at the final stage (STAGE final) and is only reported before.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%% (%.0f um2 in a core of %.0f um2)" \
  $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
if {$stage eq "final" && abs($utilization - 53.0) > 3.0} {
  fault [format "utilization %.1f%% is outside 53 +-3%%" $utilization]
}

# MACROS
set macros {}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      lappend banks $inst
    }
  }
}
if {[llength $macros] != 6 || [llength $banks] != 4} {
  fault "[llength $macros] macros and [llength $banks] banks, expected 6 and 4"
}

# Overlaps and grids
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set grid [expr {round([[$block getTech] getManufacturingGrid])}]
foreach inst $macros {
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fault "[$inst getName] is off the manufacturing grid"
  }
  if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
    fault "[$inst getName] is off the placement grid"
  }
  foreach other $macros {
    set a [$inst getBBox]
    set b [$other getBBox]
    if {$other ne $inst && [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin]
        && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      fault "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Orientation: the spine is the gap between the two bank columns, and every macro's pins face it.
set by_x [lsort -real -index 0 [lmap bank $banks {
  list [expr {[[$bank getBBox] xMin] + [[$bank getBBox] xMax]}] $bank
}]]
set west [lmap entry [lrange $by_x 0 1] {lindex $entry 1}]
set east [lmap entry [lrange $by_x 2 3] {lindex $entry 1}]
set spine_x0 [tcl::mathfunc::max {*}[lmap bank $west {[$bank getBBox] xMax}]]
set spine_x1 [tcl::mathfunc::min {*}[lmap bank $east {[$bank getBBox] xMin}]]
set spine_middle [expr {($spine_x0 + $spine_x1) / 2.0}]
puts "spine [microns $spine_x0] to [microns $spine_x1] um"
foreach bank $west {
  if {[$bank getOrient] ne "MY"} {
    fault "west bank [$bank getName] is [$bank getOrient], not mirrored (MY)"
  }
}
foreach bank $east {
  if {[$bank getOrient] ne "R0"} {
    fault "east bank [$bank getName] is [$bank getOrient], not R0"
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr count
    }
  }
  set side [expr {$sum / $count < $middle ? "west" : "east"}]
  set facing [expr {$spine_middle < $middle ? "west" : "east"}]
  if {$side ne $facing} {
    fault "[$inst getName] has its pins on the $side edge, away from the spine"
  }
}

# KEEP-OUTS
# A halo around every macro holds no row and no cell. Its x part also keeps cells off the pin
# edges. No row piece is shorter than the tap rule allows.
set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend zones [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$inst getName]]
}
proc in_zone {box zone} {
  lassign $zone x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < $row_min} {
    fault "row [$row getName] is [microns [$box dx]] um long"
  }
  foreach zone $zones {
    if {[in_zone $box $zone]} {
      fault "row [$row getName] enters the halo of [lindex $zone 4]"
    }
  }
}

# Standard cells are judged once they are legal, after detailed placement.
if {$stage eq "gpl"} {
  puts "cells against keep-outs: not judged before detailed placement"
} else {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    foreach zone $zones {
      if {[in_zone [$inst getBBox] $zone]} {
        fault "[$inst getName] lies in the halo of [lindex $zone 4]"
      }
    }
  }
}

# PINS
# No signal pin is on the east or west edge, and each interface has its own stretch of the
# north or south edge.
set die [$block getDieArea]
set east_third [expr {[$core xMin] + 2.0 * [$core dx] / 3}]
set stretches {
  {ucie_rx_* south spine_x0 spine_x1}
  {ucie_tx_* south east_third die_x1}
  {noc_r_* north spine_x0 spine_x1}
  {noc_ar_* north east_third die_x1}
  {* north spine_x1 east_third}
}
set die_x1 [$die xMax]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } else {
      set edge none
    }
    foreach stretch $stretches {
      lassign $stretch pattern side from to
      if {[string match $pattern $name]} {
        break
      }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$edge ne $side || $x < [set $from] || $x > [set $to]} {
      fault "pin $name is on the $edge edge at x [microns $x] um, not on the $side edge within [microns [set $from]] to [microns [set $to]] um"
    }
  }
}

# SCAN
# Every flop but the synchronizer stages is a scan flop. Chains are traced from scan_in through
# SI pins, buffers and inverters to scan_out.
proc skipped {name} {
  foreach pattern [dict get $::settings SCAN_SKIP] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops [$inst getName]
    if {[skipped [$inst getName]]} {
      fault "synchronizer stage [$inst getName] is a scan flop"
    }
  } elseif {[string match DFF* $master] && ![skipped [$inst getName]]} {
    fault "[$inst getName] is a plain flop ($master)"
  }
}

set chained [dict create]
set lengths {}
foreach {clock first count} [dict get $settings SCAN_CHAINS] {
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      fault "scan_in\[$bit\] or scan_out\[$bit\] is missing"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
      if {[lsearch -exact [$net getBTerms] $scan_out] >= 0} {
        set ended 1
        break
      }
      set next "NULL"
      set frontier [list $net]
      while {[llength $frontier] && $next eq "NULL"} {
        set frontier [lassign $frontier current]
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          set master [[$inst getMaster] getName]
          if {[string match SDF* $master] && $pin eq "SI"} {
            set next $inst
          } elseif {[regexp {^(BUF|HB|INV)} $master] && [$iterm isInputSignal]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                if {[lsearch -exact [[$output getNet] getBTerms] $scan_out] >= 0} {
                  set next $scan_out
                }
                lappend frontier [$output getNet]
              }
            }
          }
        }
      }
      if {$next eq "NULL"} {
        break
      }
      if {$next eq $scan_out} {
        set ended 1
        break
      }
      dict incr chained [$next getName]
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
      fault "chain $bit from scan_in\[$bit\] does not reach scan_out\[$bit\] (after $length flops)"
    }
    lappend lengths $length
    puts "chain $bit ($clock): $length flops"
  }
}
if {[llength $lengths] != 8} {
  fault "[llength $lengths] scan chains, expected 8"
}
foreach name $scan_flops {
  if {![dict exists $chained $name]} {
    fault "scan flop $name is in no chain"
  } elseif {[dict get $chained $name] > 1} {
    fault "scan flop $name is in [dict get $chained $name] chains"
  }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fault "chain lengths $lengths are not balanced"
}

if {$faults} {
  puts "check_floorplan: $faults faults in [file tail $::env(ODB)]"
  exit 1
}
puts "check_floorplan: [file tail $::env(ODB)] passes at stage $stage"
