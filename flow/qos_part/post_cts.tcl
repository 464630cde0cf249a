# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a clock buffer of its own beside its clock pins, fed from the net above the
# nearest leaf of the register tree, so that it is clocked with the registers around it and needs
# few hold buffers. Hung on the leaf itself, two SRAMs' 25 fF pins and their wire slowed a BUFx24
# leaf of 19 flops to 77.7 ps of clock slew at TT (run 020, limit 60).
# A leaf below a clock gate carries a gated clock, so only leaves that reach the clock port through
# buffers alone qualify.
proc qos_ungated_leaf {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return 0
    }
  }
  return 0
}

set block [ord::get_db_block]
set leaves [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]
        && [qos_ungated_leaf $net]} {
      dict set leaves [$net getName] [[$iterm getInst] getLocation]
    }
  }
}
puts "ungated register leaf nets: [dict size $leaves]"
set sram_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  dict for {name location} $leaves {
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf net for $inst_name/$pin_name"
  }
  dict lappend sram_pins $inst_name [list $iterm $best $x $y]
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set count 0
dict for {inst_name pins} $sram_pins {
  lassign [lindex $pins 0] iterm leaf x y
  set leaf_driver [[$block findNet $leaf] getFirstOutput]
  set parent [[[$leaf_driver getInst] findITerm A] getNet]
  incr count
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$count]
  set net [odb::dbNet_create $block sram_clock_net_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s: %d clock pins on %s, fed from %s above %s" $inst_name [llength $pins] \
    [$buffer getName] [$parent getName] $leaf]
}

# FAR SINKS
# The tree builder left three retbuf flops 22 to 27 um from their leaf buffer, apart from the
# rest of its cluster, and they saw 67.9 ps of clock slew at TT (runs 021 and 023, limit 60). A
# sink over 20 um from its leaf buffer moves to the nearest other leaf of the same clock whose
# buffer stands within 15 um of it. Leaves of one clock carry its name after clkbuf_leaf_N_.
set dbu [$block getDbUnitsPerMicron]
set leaf_drivers [dict create]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
      || ![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [[$driver getInst] getName] -> clock_name]} {
    continue
  }
  dict lappend leaf_drivers $clock_name [list $net [[$driver getInst] getBBox]]
}
proc qos_distance {box iterm} {
  set pin [$iterm getBBox]
  expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
      + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}
}
set moved 0
dict for {clock_name leaves} $leaf_drivers {
  foreach leaf $leaves {
    lassign $leaf net box
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [qos_distance $box $iterm] <= 20 * $dbu} {
        continue
      }
      set best ""
      set best_distance [expr {15 * $dbu}]
      foreach other $leaves {
        lassign $other other_net other_box
        set distance [qos_distance $other_box $iterm]
        if {$other_net ne $net && $distance < $best_distance} {
          set best $other_net
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        incr moved
        puts [format "%s/%s: from %s to %s, %.1f um from its buffer" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
      }
    }
  }
}
puts "far sinks moved: $moved"

# PORT BUDGETS AFTER THE TREE
# The SDC counts port delays from the mean clock arrival at the registers, which exists only now.
# ORFS has dropped SDC_FILE by this stage, so the path comes as QOS_SDC.
set ::clock_tree_built 1
read_sdc $::env(QOS_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES
global_connect
