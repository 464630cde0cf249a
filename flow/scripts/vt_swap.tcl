# Cells on setup paths under the target trade their RVT master for the LVT one of the same
# footprint, so no wire changes. A swap is kept only where hold at the cell's pins stays above
# its margin, and each cell is tried once.
proc qos_lvt_master {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} lvt_name]} {
    return ""
  }
  set lvt [[ord::get_db] findMaster $lvt_name]
  if {$lvt eq "NULL"} {
    return ""
  }
  return $lvt
}

# Pin slack properties come in the library's time unit, and the worst one is returned in
# seconds (1 s where no path passes).
proc qos_worst_pin_slack {inst property} {
  set worst 1.0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, [sta::time_ui_sta $slack])}]
    }
  }
  return $worst
}

proc qos_min_hold {inst} {
  return [qos_worst_pin_slack $inst slack_min]
}

proc qos_vt_swap {setup_target hold_margin max_passes} {
  set swapped 0
  set refused 0
  set tried [dict create]
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max [sta::time_sta_ui [expr {$setup_target * 1e-12}]]]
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
      set lvt [qos_lvt_master $old]
      if {$lvt eq "" || [$old isSequential]} {
        continue
      }
      $inst swapMaster $lvt
      if {[qos_min_hold $inst] * 1e12 < $hold_margin} {
        $inst swapMaster $old
        incr refused
      } else {
        incr swapped
        set gained 1
      }
    }
    puts [format "threshold swap pass %d: %d paths under %.1f ps, %d cells swapped, %d refused for hold" \
      $pass [llength $paths] $setup_target $swapped $refused]
    if {!$gained} {
      break
    }
  }
  return $swapped
}

# HOLD BY THRESHOLD SWAP
# Cells on hold paths under the target take the next slower threshold of the same footprint
# (SLVT to LVT, LVT to RVT), flops included, so again no wire changes. A swap is kept only where
# setup at the cell's pins stays above its margin.
proc qos_slower_master {master} {
  set name [$master getName]
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]
      || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
    set found [[ord::get_db] findMaster $slower]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return ""
}

proc qos_min_setup {inst} {
  return [qos_worst_pin_slack $inst slack_max]
}

proc qos_vt_hold_swap {hold_target setup_margin max_passes} {
  set swapped 0
  set refused 0
  set tried [dict create]
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max [sta::time_sta_ui [expr {$hold_target * 1e-12}]]]
    if {[llength $paths] == 0} {
      break
    }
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
      set slower [qos_slower_master $old]
      if {$slower eq ""} {
        continue
      }
      $inst swapMaster $slower
      if {[qos_min_setup $inst] * 1e12 < $setup_margin} {
        $inst swapMaster $old
        incr refused
      } else {
        incr swapped
        set gained 1
      }
    }
    puts [format "hold swap pass %d: %d paths under %.1f ps, %d cells slowed, %d refused for setup" \
      $pass [llength $paths] $hold_target $swapped $refused]
    if {!$gained} {
      break
    }
  }
  return $swapped
}
