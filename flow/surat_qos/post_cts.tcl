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
# The tree builder balanced the partitions' clock pins against its own estimate of the
# register tree. Buffers in front of each partition's clock pin now bring its latest registers
# (pin arrival plus the view's max clock tree path) up to the mean arrival of the top's own
# lclk registers at the slow corner, stopping once within 25 ps of it. The adapter stubs carry
# no buffer, so the hold of the partitions' RX registers against the pins' budget (0 ps from
# that mean) depends on this alone: balanced by the middle of the partition's clock tree
# paths, 1,068 RX pins missed hold by up to 52 ps at the fast corner. Early rclk flops are
# brought up to the rclk mean in the same way.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_clock_arrival_at {clock_name} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set ::clock_delay_count 0
proc delay_clock_pin {pin target margin} {
  set inserted 0
  while {[get_property $pin arrival_max_rise] < $target - $margin && $inserted < 30} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    # insert_buffer crashes while it makes up a name of its own, so each buffer gets one here.
    incr ::clock_delay_count
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list [get_full_name $pin]] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name clock_delay_$::clock_delay_count -net_name clock_delay_net_$::clock_delay_count
    estimate_parasitics -placement
    incr inserted
  }
  return $inserted
}

set lib_channel [open $::env(PART_SLOW_LIB)]
set lib_text [read $lib_channel]
close $lib_channel
set pin_start [string first {pin("lclk")} $lib_text]
set pin_text [string range $lib_text $pin_start [expr {$pin_start + 3000}]]
if {$pin_start < 0
    || ![regexp {min_clock_tree_path;.*?values\("([0-9.]+)"\)} $pin_text -> insertion_min]
    || ![regexp {max_clock_tree_path;.*?values\("([0-9.]+)"\)} $pin_text -> insertion_max]} {
  utl::error FLW 944 "no clock tree path for lclk in $::env(PART_SLOW_LIB)"
}
set insertion $insertion_max
set lclk_mean [mean_clock_arrival_at lclk]
foreach pin [get_pins */lclk] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set before [get_property $pin arrival_max_rise]
  set count [delay_clock_pin $pin [expr {$lclk_mean - $insertion}] 25.0]
  utl::info FLW 945 [format "%s: %d buffers, pin %.1f to %.1f ps, latest registers inside at %.1f against %.1f" \
    [get_full_name $pin] $count $before [get_property $pin arrival_max_rise] \
    [expr {[get_property $pin arrival_max_rise] + $insertion}] $lclk_mean]
}

set rclk_mean [mean_clock_arrival_at rclk]
foreach pin [all_registers -clock rclk -edge_triggered -clock_pins] {
  set before [get_property $pin arrival_max_rise]
  if {$before < $rclk_mean - 30.0} {
    set count [delay_clock_pin $pin $rclk_mean 8.0]
    utl::info FLW 946 [format "%s: %d buffers, %.1f to %.1f ps against %.1f" [get_full_name $pin] $count \
      $before [get_property $pin arrival_max_rise] $rclk_mean]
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
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES
global_connect
