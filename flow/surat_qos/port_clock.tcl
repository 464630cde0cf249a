# PORT REGISTER CLOCKS ON THE ROUTED DATABASE
# Sourced by eco.tcl. Sign-off holds every register on a port path within 5% of the clock
# period of the mean clock arrival of all registers (at each corner). Run 033's sign-off found
# 19 lclk port registers up to 53.8 ps after the mean at SS: 14 behind u_slice2's AR skid clock
# gate, an RVT ICGx1, and five on two ungated leaf buffers that drive about 30 registers each
# over long wires (the broker's scan heads g_tenant[2].cap[6] and g_tenant[4].cap[6]; the reset
# and BIST registers). The leaf buffers are LVT already, so those registers move to a nearby
# leaf net whose registers are clocked near the mean; a clock gate or buffer that serves only a
# few hundred registers and is RVT becomes LVT (same footprint, no wire change).

# Registers that an input port reaches or that reach an output port, as instance names.
proc qos_port_registers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell ne ""} {
      dict set registers [get_full_name $cell] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell ne ""} {
      dict set registers [get_full_name $cell] 1
    }
  }
  return $registers
}

# {corner ps} of a register clock pin's arrival, midway between early and late, as the SDC's
# at_mean_arrival reads it (/opt/signoff/sdc.tcl, which the committed SDC sources).
proc qos_pin_arrival {pin clock} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $found $clock] {expr {$seconds * 1e12}}]
}

# The clock cells from a register's clock pin up to the clock port, leaf first.
proc qos_clock_chain {inst} {
  set chain {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    lappend chain $cell
    set iterm [$cell findITerm [expr {[qos_is_clock_gate $cell] ? "CLK" : "A"}]]
  }
  return $chain
}

proc qos_is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Whether a clock gate lies between a register and the clock port.
proc qos_gated {inst} {
  foreach cell [qos_clock_chain $inst] {
    if {[qos_is_clock_gate $cell]} {
      return 1
    }
  }
  return 0
}

# Registers below a clock cell, and whether a hardened block hangs below it too.
proc qos_clock_sinks {cell} {
  set registers {}
  set block 0
  set todo [list $cell]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          set block 1
        } elseif {[qos_is_clock_gate $inst] || [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
          lappend todo $inst
        } elseif {[$master isSequential]} {
          lappend registers $inst
        }
      }
    }
  }
  return [list $registers $block]
}

# vt_swap.tcl's qos_faster_master refuses sequential masters, and a clock gate is one.
proc qos_lvt_twin {master} {
  if {![regsub {_ASAP7_75t_R$} [$master getName] {_ASAP7_75t_L} name]} {
    return ""
  }
  set found [[ord::get_db] findMaster $name]
  return [expr {$found eq "NULL" ? "" : $found}]
}

# Whether the paths that enter or leave a group of registers, from or to registers outside it,
# keep margin (ps) once the group's clock comes earlier by shift ({corner ps}): setup into the
# group loses the slow shift, hold out of it the fast one. Returns {1 {}}, or {0 blockers}: the
# registers at the other end of the paths that would break ("" for a port or an unknown end). The shift comes from arrivals of
# other registers; crossing to another leaf also loses some common-path credit, which the
# margin covers.
proc qos_group_paths_allow {group shift margin} {
  set names [lmap member $group {$member getName}]
  set blockers {}
  # One name at a time: a list of escaped names matches no cell.
  set cells {}
  foreach member $group {
    lappend cells {*}[get_cells [$member getName]]
  }
  set clock_pins [get_pins -of_objects $cells -filter "is_clock==1"]
  set data_pins [get_pins -of_objects $cells -filter "direction==input&&is_clock==0"]
  if {[llength $cells] != [llength $group] || [llength $clock_pins] != [llength $group]} {
    puts "port clocks: [join $names {, }] not found with one clock pin each in the timer, not moved"
    return [list 0 {""}]
  }
  foreach {side corner ends pins} [list max slow to $data_pins min fast from $clock_pins] {
    if {![llength $pins]} {
      continue
    }
    # A group whose paths cannot be listed stays where it is.
    if {[catch {find_timing_paths -$ends $pins -path_delay $side -group_path_count 200 -endpoint_path_count 5} paths]} {
      puts "port clocks: no $side paths $ends [join $names {, }] ($paths), not moved"
      return [list 0 {""}]
    }
    foreach path $paths {
      set other [get_property $path [expr {$ends eq "to" ? "startpoint" : "endpoint"}]]
      set cell [get_cells -quiet -of_objects $other]
      if {$cell ne "" && [[sta::sta_to_db_inst $cell] getName] in $names} {
        continue
      }
      set slack [expr {[sta::time_ui_sta [get_property $path slack]] * 1e12}]
      if {$slack - [dict get $shift $corner] < $margin} {
        lappend blockers [expr {$cell eq "" ? "" : [sta::sta_to_db_inst $cell]}]
      }
    }
  }
  return [expr {[llength $blockers] ? [list 0 [lsort -unique $blockers]] : [list 1 {}]}]
}

# The leaf net within 40 um with the least shift that takes a group of registers to within the
# target of the mean at every corner, and whose paths allow the shift:
# {distance net arrival shift group}, where the group may have grown.
proc qos_leaf_for {group arrival mean target margin clock_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set location [[lindex $group 0] getLocation]
  set old_net [[[lindex $group 0] findITerm CLK] getNet]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $old_net || [dict exists $::qos_clock_touched [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set driver_location [[$driver getInst] getLocation]
    set distance [expr {(abs([lindex $driver_location 0] - [lindex $location 0]) + \
      abs([lindex $driver_location 1] - [lindex $location 1])) / double($dbu)}]
    if {$distance > 40} {
      continue
    }
    # Only a leaf net of registers, ungated up to the clock port.
    set registers {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
        set registers {}
        break
      }
      lappend registers [$load getInst]
    }
    if {[llength $registers] < 2} {
      continue
    }
    if {[qos_gated [lindex $registers 0]]} {
      continue
    }
    set other [qos_pin_arrival [lindex [get_pins -of_objects [get_cells [[lindex $registers 0] getName]] -filter "is_clock==1"] 0] $clock_name]
    if {![dict size $other]} {
      continue
    }
    set fits 1
    set shift {}
    dict for {corner time} $other {
      set off [expr {$time - [dict get $mean $corner]}]
      set gain [expr {[dict get $arrival $corner] - $time}]
      dict set shift $corner $gain
      if {$off < -($target - 15) || $off > $target - 5 || $gain < 0} {
        set fits 0
      }
    }
    if {$fits} {
      lappend found [list [dict get $shift slow] $distance $net $other $shift]
    }
  }
  # The least shift first, so that the group's own paths change least. Registers on the same
  # leaf net whose paths with the group would break join it (up to 16 registers).
  foreach candidate [lsort -real -index 0 $found] {
    lassign $candidate gain distance net other shift
    set members $group
    while 1 {
      lassign [qos_group_paths_allow $members $shift [expr {$margin + 4}]] allowed blockers
      if {$allowed} {
        return [list $distance $net $other $shift $members]
      }
      set joining {}
      foreach blocker $blockers {
        if {$blocker eq "" || [[$blocker findITerm CLK] getNet] ne $old_net} {
          set joining {}
          break
        }
        lappend joining $blocker
      }
      if {![llength $joining] || [llength $members] + [llength $joining] > 16} {
        break
      }
      lappend members {*}$joining
    }
  }
  return ""
}

# Mends the port registers of one clock; returns the number of swaps and moves.
proc qos_port_clock_mend {clock_name port_registers margin {mode mend}} {
  set clock [get_clocks $clock_name]
  set limit [expr {0.05 * [sta::time_ui_sta [get_property $clock period]] * 1e12}]
  set target [expr {$limit - $margin}]
  lassign [::clock_arrival::measure $clock_name] name pins means
  set mean [dict map {corner seconds} $means {expr {$seconds * 1e12}}]
  set late {}
  set early 0
  set outside 0
  set worst_off 0.0
  dict for {pin corners} $pins {
    if {![dict exists $port_registers [sta::get_full_name [$pin instance]]]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set over -1e6
    dict for {corner seconds} $corners {
      set off [expr {$seconds * 1e12 - [dict get $mean $corner]}]
      set over [expr {max($over, $off - $target)}]
      if {$off < -$target} {
        incr early
      }
      set worst_off [expr {max($worst_off, abs($off))}]
    }
    if {$over > $margin} {
      incr outside
    }
    if {$over > 0} {
      lappend late [list $over $inst $pin [dict map {corner seconds} $corners {expr {$seconds * 1e12}}]]
    }
  }
  puts [format "port clocks %s: limit %.1f ps, target %.1f ps, mean %s; %d port registers late, %d early; worst %.1f ps from the mean, %d later than the limit" \
    $clock_name $limit $target $mean [llength $late] $early $worst_off $outside]
  if {$mode eq "report"} {
    # Each port register beyond the limit, latest first.
    foreach entry [lsort -real -decreasing -index 0 $late] {
      lassign $entry over inst pin arrival
      if {$over > $margin} {
        puts [format "port clocks: %s at %s ps, %.1f ps beyond the limit" [$inst getName] \
          [dict map {corner time} $arrival {format %.1f $time}] [expr {$over - $margin}]]
      }
    }
    return 0
  }
  set swaps 0
  set moves 0
  set block [ord::get_db_block]
  if {![info exists ::qos_clock_touched]} {
    set ::qos_clock_touched [dict create]
    set ::qos_clock_moved [dict create]
  }
  foreach entry [lsort -real -decreasing -index 0 $late] {
    lassign $entry over inst pin arrival
    if {[dict exists $::qos_clock_moved [$inst getName]]} {
      continue
    }
    # A register that leaves a changed leaf net keeps the arrival measured before the change:
    # the net's extraction no longer fits it.
    set old_net [[$inst findITerm CLK] getNet]
    if {![dict exists $::qos_clock_touched [$old_net getName]]} {
      set arrival [qos_pin_arrival $pin $clock_name]
    }
    # Threshold swaps on the register's own clock cells that serve few registers, where the
    # paths into and out of those registers allow the shift.
    foreach cell [qos_clock_chain $inst] {
      set new [qos_lvt_twin [$cell getMaster]]
      if {$new eq ""} {
        continue
      }
      lassign [qos_clock_sinks $cell] sinks has_block
      if {$has_block || [llength $sinks] > 256} {
        continue
      }
      set old [$cell getMaster]
      $cell swapMaster $new
      set after [qos_pin_arrival $pin $clock_name]
      $cell swapMaster $old
      set shift [dict map {corner time} $after {expr {[dict get $arrival $corner] - $time}}]
      if {[dict get $shift slow] > 0.5 && [lindex [qos_group_paths_allow $sinks $shift [expr {$margin + 4}]] 0]} {
        $cell swapMaster $new
        puts [format "port clocks: %s %s -> %s, %s from %.1f to %.1f ps at SS" [$cell getName] [$old getName] \
          [$new getName] [$inst getName] [dict get $arrival slow] [dict get $after slow]]
        set arrival $after
        incr swaps
      }
    }
    set worst -1e6
    dict for {corner time} $arrival {
      set worst [expr {max($worst, $time - [dict get $mean $corner] - $target)}]
    }
    if {$worst <= 0} {
      continue
    }
    # A move to another ungated leaf net of the same clock, near the register: alone, or with
    # the registers of its own module on the same leaf net (a reset synchronizer's stages), so
    # that the paths among them keep their clock.
    if {![llength [qos_clock_chain $inst]] || [qos_gated $inst]} {
      puts "port clocks: [$inst getName] is behind a clock gate or has no clock buffer, not moved"
      continue
    }
    set groups [list [list $inst]]
    set name [$inst getName]
    if {[regexp {^([^/]+/)} $name -> module]} {
      set group {}
      foreach load [$old_net getITerms] {
        if {![$load isOutputSignal] && [string match $module* [[$load getInst] getName]]} {
          lappend group [$load getInst]
        }
      }
      if {[llength $group] > 1} {
        lappend groups $group
      }
    }
    set best ""
    foreach group $groups {
      set best [qos_leaf_for $group $arrival $mean $target $margin $clock_name]
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      puts [format "port clocks: %s (%.1f ps over the target) has no leaf net within 40 um that its paths allow" \
        $name $worst]
      continue
    }
    lassign $best distance net other shift group
    foreach member $group {
      set iterm [$member findITerm CLK]
      $iterm disconnect
      $iterm connect $net
      dict set ::qos_clock_moved [$member getName] 1
      incr moves
    }
    dict set ::qos_clock_touched [$old_net getName] 1
    dict set ::qos_clock_touched [$net getName] 1
    puts [format "port clocks: %s moves from %s to %s (%.1f um away, registers there at %s ps), earlier by %s ps" \
      [lmap member $group {$member getName}] [$old_net getName] [$net getName] $distance $other $shift]
  }
  return [expr {$swaps + $moves}]
}
