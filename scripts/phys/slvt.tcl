set limit 25.0

source [file join [file dirname [info script]] database.tcl]

# Standard cells only: taps, fill and decap have no Vt to choose, and macros and partitions are
# not standard cells. ASAP7 names its flavours by the suffix _L, _R and _SL.
proc count_cells {path} {
  set block [open_block $path]
  set cells 0
  set slvt 0
  set partitions 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "qos_part"} {
      incr partitions
      continue
    }
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      stop "[$block getName]: cell [$inst getName] of $name has no known Vt suffix"
    }
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  if {$cells == 0} {
    stop "[$block getName]: no standard cells in $path"
  }
  return [list [$block getName] $cells $slvt $partitions]
}

proc judge {level cells slvt} {
  global faults limit
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "slvt %-9s %7d cells %6d SLVT %5.2f%% (limit %.0f%%)" $level $cells $slvt $share $limit]
  if {$share > $limit} {
    puts [format "FAIL: %s SLVT share %.2f%% is over %.0f%%" $level $share $limit]
    incr faults
  }
}

set faults 0
lassign [count_cells $::env(PART_ODB)] part_name part_cells part_slvt
if {$part_name ne "qos_part"} {
  stop "$::env(PART_ODB) holds $part_name, not qos_part"
}
judge qos_part $part_cells $part_slvt

lassign [count_cells $::env(TOP_ODB)] top_name top_cells top_slvt partitions
if {$top_name ne "surat_qos"} {
  stop "$::env(TOP_ODB) holds $top_name, not surat_qos"
}
if {$partitions != 4} {
  stop "the top holds $partitions partitions, not 4"
}
judge surat_qos $top_cells $top_slvt

# FLAT
# The top's own cells and four copies of the partition's.
judge flat [expr {$top_cells + 4 * $part_cells}] [expr {$top_slvt + 4 * $part_slvt}]

if {$faults} {
  exit 1
}
puts "slvt: every level within the limit"
