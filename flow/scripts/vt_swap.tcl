# Threshold swaps keep each cell's footprint, so no wire changes. Cells on setup paths under the
# target trade RVT for LVT where hold at their pins keeps its margin; cells on hold paths under
# the target go one threshold slower (SLVT to LVT, LVT to RVT, flops included) where setup at
# their pins keeps its margin. Each cell is tried once.

# MASTERS
proc qos_faster_master {master} {
  if {[$master isSequential] || ![regsub {_ASAP7_75t_R$} [$master getName] {_ASAP7_75t_L} name]} {
    return ""
  }
  set found [[ord::get_db] findMaster $name]
  return [expr {$found eq "NULL" ? "" : $found}]
}

proc qos_slower_master {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} name]
      && ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} name]} {
    return ""
  }
  set found [[ord::get_db] findMaster $name]
  return [expr {$found eq "NULL" ? "" : $found}]
}

# PIN SLACK
# Pin slack properties come in the library's time unit, and the worst one is returned in ps
# (1e12 where no path passes).
proc qos_worst_pin_slack {inst property} {
  set worst 1.0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, [sta::time_ui_sta $slack])}]
    }
  }
  return [expr {$worst * 1e12}]
}

# SWAP PASSES
# path_delay max: setup paths under target (ps) take faster masters, guarded by hold at margin.
# path_delay min: hold paths under target take slower masters, guarded by setup at margin.
proc qos_swap_passes {path_delay target margin max_passes} {
  if {$path_delay eq "max"} {
    set pick qos_faster_master
    set guard slack_min
    set words {"threshold swap" "cells swapped" "refused for hold"}
  } else {
    set pick qos_slower_master
    set guard slack_max
    set words {"hold swap" "cells slowed" "refused for setup"}
  }
  set swapped 0
  set refused 0
  set tried [dict create]
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set paths [find_timing_paths -path_delay $path_delay -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max [sta::time_sta_ui [expr {$target * 1e-12}]]]
    if {[llength $paths] == 0} {
      break
    }
    # Path ends go stale once a master changes, so the cells are listed first.
    set candidates {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set db_pin [sta::sta_to_db_pin [get_property $point pin]]
        if {$db_pin eq "NULL" || ![$db_pin isOutputSignal] || [$db_pin getNet] eq "NULL"
            || [[$db_pin getNet] getSigType] eq "CLOCK"} {
          continue
        }
        set inst [$db_pin getInst]
        if {![dict exists $tried [$inst getName]]} {
          dict set tried [$inst getName] 1
          lappend candidates $inst
        }
      }
    }
    set gained 0
    foreach inst $candidates {
      set old [$inst getMaster]
      set new [$pick $old]
      if {$new eq ""} {
        continue
      }
      $inst swapMaster $new
      if {[qos_worst_pin_slack $inst $guard] < $margin} {
        $inst swapMaster $old
        incr refused
      } else {
        incr swapped
        set gained 1
      }
    }
    puts [format "%s pass %d: %d paths under %.1f ps, %d %s, %d %s" [lindex $words 0] $pass \
      [llength $paths] $target $swapped [lindex $words 1] $refused [lindex $words 2]]
    if {!$gained} {
      break
    }
  }
  return $swapped
}

proc qos_vt_swap {setup_target hold_margin max_passes} {
  return [qos_swap_passes max $setup_target $hold_margin $max_passes]
}

proc qos_vt_hold_swap {hold_target setup_margin max_passes} {
  return [qos_swap_passes min $hold_target $setup_margin $max_passes]
}
