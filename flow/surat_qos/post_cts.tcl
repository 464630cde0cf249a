# STATISTICS MACROS ON THE REGISTER TREE
# Each macro's clock pin joins the leaf net of the nearest flop that shared its clock net.
set block [ord::get_db_block]
dict for {macro_name peers} $::stats_macro_peers {
  set macro [$block findInst $macro_name]
  set pin_box [[$macro findITerm clk] getBBox]
  set best {}
  foreach peer_name $peers {
    set peer [$block findInst $peer_name]
    lassign [$peer getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $peer]
    }
  }
  set leaf [[[lindex $best 1] findITerm CLK] getNet]
  [$macro findITerm clk] connect $leaf
  utl::info FLW 943 "$macro_name: clock pin on [$leaf getName], beside [[lindex $best 1] getName]"
}

# CLOCK ARRIVALS
# The adapter pins reach each partition's RX registers over bare stubs, so no top cell can mend
# their timing, and the partition's clock pin alone sets it: later helps setup at SS and costs
# hold at FF. The wire down to the pin is as slow at the fast corner as at the slow one, while the
# top's own tree speeds up, so one arrival cannot suit both corners by itself. Each partition pin
# gets a buffer of its own beside it, and then more buffers in front of it while they raise the
# worse of the RX pins' setup and hold slack, each the worst over both corners, read on the
# partition's views.
# Every other partition pin meets a top register, whose paths repair mends. Early rclk flops are
# brought to within 30 ps of the rclk mean at the slow corner.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

proc pin_arrival {pin_name clock_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] $clock_name $corner]]
}

# insert_buffer crashes while it makes up a name of its own, so each buffer gets one here.
set ::clock_delay_count 0
proc buffer_clock_pin {pin_name master} {
  set box [[sta::sta_to_db_pin [sta::find_pin $pin_name]] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  incr ::clock_delay_count
  insert_buffer -buffer_cell $master -load_pins [list $pin_name] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name clock_delay_$::clock_delay_count -net_name clock_delay_net_$::clock_delay_count
  estimate_parasitics -placement
  # The tool appends a number to the given name, so the buffer is found as the pin's driver.
  set net [[sta::sta_to_db_pin [sta::find_pin $pin_name]] getNet]
  return [[[$net getFirstOutput] getInst] getName]
}

proc unbuffer_clock_pin {pin_name buffer_name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $buffer_name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $iterm connect $input
  estimate_parasitics -placement
}

# Worst setup and hold slack over a partition's adapter inputs.
proc rx_slacks {inst_name} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins $inst_name/ucie_rx*] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

# The RX pins' budgets count from the mean arrival at the top's registers, which exists now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qos_part"} {
    continue
  }
  set inst_name [$inst getName]
  set pin_name $inst_name/lclk
  buffer_clock_pin $pin_name BUFx12f_ASAP7_75t_R
  lassign [rx_slacks $inst_name] setup hold
  set count 1
  while {$count < 30 && $setup < $hold} {
    set buffer [buffer_clock_pin $pin_name BUFx4_ASAP7_75t_R]
    lassign [rx_slacks $inst_name] new_setup new_hold
    if {min($new_setup, $new_hold) <= min($setup, $hold)} {
      unbuffer_clock_pin $pin_name $buffer
      break
    }
    set setup $new_setup
    set hold $new_hold
    incr count
  }
  utl::info FLW 945 [format "%s: %d buffers, RX setup %.1f ps and hold %.1f ps, worst over both corners" \
    $pin_name $count $setup $hold]
}

set rclk_mean [mean_clock_arrival rclk slow]
foreach pin [all_registers -clock rclk -edge_triggered -clock_pins] {
  set pin_name [get_full_name $pin]
  set before [pin_arrival $pin_name rclk slow]
  set count 0
  while {[pin_arrival $pin_name rclk slow] < $rclk_mean - 30.0 && $count < 30} {
    buffer_clock_pin $pin_name BUFx4_ASAP7_75t_R
    incr count
  }
  if {$count} {
    utl::info FLW 946 [format "%s: %d buffers, %.1f to %.1f ps against %.1f" $pin_name $count \
      $before [pin_arrival $pin_name rclk slow] $rclk_mean]
  }
}

# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which exists only now, so
# the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_latency -include_internal_latency
# Flow only: with test_mode free, the reset pins also reach the logic through the
# synchronizers' test bypass, a path that exists only in shift mode, where the period is
# 10 ns. It gets that period here, so that repair does not chase it at the functional one.
set_multicycle_path -setup 10 -from [get_ports {lrst_n rrst_n}]
# Flow only: the same bypass gets no hold check here. Its input delay counts from the ideal
# edge in this SDC and from the mean register arrival in shift mode, which sign-off times.
set_false_path -hold -from [get_ports {lrst_n rrst_n}]

# REPAIR
# The slices' gated branches come out of the tree builder far behind the free tree, and holding
# the partitions' outputs and the broker's reports against them took 8,892 buffers in run 015.
# On the partition of run 018 the default limit of a fifth of the instances stopped hold repair
# (RSZ-0060), so a third is allowed.
repair_timing_helper -max_buffer_percent 33
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES
global_connect

# CONSTANT ADAPTER PINS
# 800 adapter outputs (ucie*_tx_data bits that the flit never uses) are driven by tie cells in
# the strip, not by a partition. Under their partition they can only be reached across it,
# where M1 to M7 are taken, and global routing overflowed on every one of them. They move to
# the south edge of the channels and side margins, in x order, on free M5 tracks, so that each
# runs straight down a channel. The floorplan places them under the partition pins of the same
# name; they are moved here to spare a new placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set constant_pins {}
set gaps {}
set edges [list [$die xMin] [$die xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qos_part"} {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set edges [lsort -integer $edges]
foreach {gap_x0 gap_x1} $edges {
  lappend gaps [list [expr {$gap_x0 + round(0.3 * $dbu)}] [expr {$gap_x1 - round(0.3 * $dbu)}]]
}
# The floorplan left only the constant bits' nets dont-touch, since the others now reach the
# partition through a port buffer.
foreach bterm [$block getBTerms] {
  if {![string match ucie* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  if {[[$bterm getNet] isDoNotTouch]} {
    set box [$bterm getBBox]
    lappend constant_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
  }
}
set slots {}
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
foreach x [$m5_grid getGridX] {
  foreach gap $gaps {
    if {$x >= [lindex $gap 0] && $x <= [lindex $gap 1]} {
      lappend slots $x
    }
  }
}
if {[llength $slots] < [llength $constant_pins]} {
  utl::error FLW 947 "[llength $constant_pins] constant adapter pins, but only [llength $slots] M5 tracks in the channels"
}

# Spread the spare tracks evenly, so that every channel keeps some.
set slots [lsort -integer $slots]
set step [expr {double([llength $slots]) / [llength $constant_pins]}]
set index 0
foreach entry [lsort -integer -index 0 $constant_pins] {
  set x [lindex $slots [expr {int($index * $step)}]]
  place_pin -pin_name [lindex $entry 1] -layer M5 -location [list [expr {$x / double($dbu)}] 0.0] \
    -pin_size {0.024 0.3} -force_to_die_boundary
  incr index
}
utl::info FLW 948 "[llength $constant_pins] constant adapter pins moved to [llength $slots] M5 tracks in the channels"
