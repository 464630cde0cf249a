set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set column_width [expr {round(10.0 * $dbu)}]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Walk a group of flops in columns 10 um wide, west to east, each column alternately north and
# south, so that a group that spans the strip is crossed once and not once per row band.
proc walk_columns {flops column_width} {
  set columns [dict create]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend columns [expr {$x / $column_width}] [list $y $flop]
  }
  set walk {}
  set reverse 0
  foreach column [lsort -integer [dict keys $columns]] {
    set entries [lsort -integer -index 0 [dict get $columns $column]]
    if {$reverse} {
      set entries [lreverse $entries]
    }
    foreach entry $entries {
      lappend walk [lindex $entry 1]
    }
    set reverse [expr {!$reverse}]
  }
  return $walk
}

# Remove the driver of a net that nothing reads any more, and its own drivers after it.
proc drop_unread {block net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    utl::info FLW 936 "removed [$driver getName] ([[$driver getMaster] getName]), which drove only a scan output"
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    drop_unread $block $input
  }
}

proc place_buffer {block master name location} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# SCAN FLOPS BY CLOCK AND CLOCK NET
# A flop's clock net is the output of its clock gate, or the root clock for an ungated flop.
# Chains take one gate's flops in a row, so that a shift path crosses between two gated
# branches of the tree only where one group ends. Ordered by location alone, almost every shift
# path did, and hold repair after the tree met thousands of such endpoints.
set by_net [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 931 "[$inst getName] is clocked by [llength $clocks] clocks"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 932 "[$inst getName] has no clock net"
  }
  dict lappend by_net [list [get_property $clocks name] [$clock_net getName]] $inst
}

# CHAINS
# Gate groups are taken west to east by the x of their centre, and the sequence is cut into
# equal chains. A chain in the west half runs backwards, so that every chain starts near the
# middle of the die and ends at its outer end, where its scan_out pin stands (pins.tcl).
foreach {clock first count} $::env(SCAN_CHAINS) {
  set groups {}
  dict for {key flops} $by_net {
    if {[lindex $key 0] ne $clock} {
      continue
    }
    set sum 0
    foreach flop $flops {
      set sum [expr {$sum + [lindex [$flop getLocation] 0]}]
    }
    lappend groups [list [expr {$sum / [llength $flops]}] $flops]
  }
  if {![llength $groups]} {
    utl::error FLW 933 "no scan flop is clocked by $clock"
  }
  set sequence {}
  foreach group [lsort -integer -index 0 $groups] {
    lappend sequence {*}[walk_columns [lindex $group 1] $column_width]
  }
  utl::info FLW 934 "$clock: [llength $sequence] scan flops under [llength $groups] clock nets"

  set total [llength $sequence]
  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$total * $chain / $count}]
    set end [expr {$total * ($chain + 1) / $count}]
    set order [lrange $sequence $start [expr {$end - 1}]]
    set sum 0
    foreach flop $order {
      set sum [expr {$sum + [lindex [$flop getLocation] 0]}]
    }
    if {$sum / [llength $order] < $middle} {
      set order [lreverse $order]
    }

    # Scan input through a buffer of its own.
    set bit [expr {$first + $chain}]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $port_net
    }
    if {[llength [$port_net getITerms]]} {
      utl::error FLW 937 "scan_in\[$bit\] already drives [llength [$port_net getITerms]] pins"
    }
    set buffer [place_buffer $block $buffer_master scan_in_buffer_$bit [[lindex $order 0] getLocation]]
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block scan_in_buffered_$bit]
    [$buffer findITerm Y] connect $net

    # Stitch
    set crossings 0
    set previous_clock {}
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $net
      }
      set flop_clock [[[$flop findITerm CLK] getNet] getName]
      if {$previous_clock ne "" && $flop_clock ne $previous_clock} {
        incr crossings
      }
      set previous_clock $flop_clock
    }
    set last [lindex $order end]
    if {[string match *sync_stage* [$last getName]]} {
      utl::error FLW 938 "chain $bit ends on synchronizer stage [$last getName]"
    }

    # Scan output through a buffer of its own. The RTL ties scan_out low until the chains
    # exist, so the tie and whatever buffered it go.
    set tied [$scan_out getNet]
    $scan_out disconnect
    drop_unread $block $tied
    set buffer [place_buffer $block $buffer_master scan_out_buffer_$bit [$last getLocation]]
    [$buffer findITerm A] connect $net
    set out_net [$block findNet "scan_out\[$bit\]"]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "scan_out\[$bit\]"]
    } else {
      set out_net [odb::dbNet_create $block scan_out_buffered_$bit]
    }
    [$buffer findITerm Y] connect $out_net
    $scan_out connect $out_net
    utl::info FLW 935 "chain $bit ($clock): [llength $order] flops, $crossings changes of clock net, from [[lindex $order 0] getName] to [$last getName]"
  }
}
