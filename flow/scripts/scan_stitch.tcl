set block [ord::get_db_block]

# Order flops along a column: bands of ten rows, each band walked in x, alternate bands reversed.
# The walk runs south to north, or north to south with descending.
proc walk_column {flops descending} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set band_height [expr {10 * [$site getHeight]}]
  set bands [dict create]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend bands [expr {$y / $band_height}] [list $x $flop]
  }
  set order [lsort -integer [dict keys $bands]]
  if {$descending} {
    set order [lreverse $order]
  }
  set walk {}
  set reverse 0
  foreach band $order {
    set row [lsort -integer -index 0 [dict get $bands $band]]
    if {$reverse} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend walk [lindex $entry 1]
    }
    set reverse [expr {!$reverse}]
  }
  return $walk
}

# SCAN FLOPS BY CLOCK
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 921 "[$inst getName] is clocked by [llength $clocks] clocks"
  }
  dict lappend by_clock [get_property $clocks name] $inst
}

# CHAINS
# Each clock's flops are cut into equal columns by x, one chain to a column. A chain runs down the
# west half of its column and back up the east half, so both of its ends are near the north edge,
# where the scan pins are.
foreach {clock first count} $::env(SCAN_CHAINS) {
  if {![dict exists $by_clock $clock]} {
    utl::error FLW 922 "no scan flop is clocked by $clock"
  }
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} [dict get $by_clock $clock]]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$total * $chain / $count}]
    set end [expr {$total * ($chain + 1) / $count}]
    set column [lrange $flops $start [expr {$end - 1}]]
    set middle [expr {[llength $column] / 2}]
    set order [concat [walk_column [lrange $column 0 [expr {$middle - 1}]] 1] \
                      [walk_column [lrange $column $middle end] 0]]

    set bit [expr {$first + $chain}]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $net
    }
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }

    # The RTL ties scan_out low until the chains exist. Drop the tie cell and its net.
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }

    # A buffer next to the pin drives scan_out, so that no flop output meets the port.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
      "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_out_port_$bit"]
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    set pin [$scan_out getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 923 "chain $bit ($clock): [llength $order] flops"
  }
}
