# STATISTICS MACROS ON THE REGISTER TREE
# Each macro gets a clock buffer of its own beside its clock pin, fed from the net above the
# leaf of the nearest flop that shared its clock net, so that it is clocked with the registers
# around it, as in the partition. Hung on that leaf itself, the macro's 25 fF pin and its wire
# slowed the leaf to 61.4 ps of clock slew at TT in run 025 (limit 60). Where the leaf is driven
# by something other than a buffer, the macro's buffer is fed from the leaf.
set block [ord::get_db_block]
set macro_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set macro_count 0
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
  set feed $leaf
  set leaf_driver [$leaf getFirstOutput]
  if {$leaf_driver ne "NULL" && [string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
    set feed [[[$leaf_driver getInst] findITerm A] getNet]
  }
  incr macro_count
  set buffer [odb::dbInst_create $block $macro_buffer_master stats_clock_buffer_$macro_count]
  set net [odb::dbNet_create $block stats_clock_net_$macro_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 943 "$macro_name: clock pin on [$buffer getName], fed from [$feed getName] above\
    [$leaf getName], beside [[lindex $best 1] getName]"
}

# LONG CLOCK WIRES
# The tree builder's own wire repair leaves leaf nets of about 100 um, and in run 019 eight clock
# pins saw up to 95.8 ps of slew at TT, the worst on the rclk tree's two leaves to the ring flops
# and the synchronizer. Every clock net longer than 60 um gets buffers here, before any arrival
# is read, so that the steps below balance the tree that is built. The macro step above changed
# clock nets, so the estimate is made again first (EST-0104 otherwise).
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60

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

# insert_buffer crashes while it makes up a name of its own, so each buffer gets one here. The
# buffer drives the given loads of one net and stands at their centre.
set ::clock_delay_count 0
proc buffer_clock_pins {pin_names master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach pin_name $pin_names {
    set box [[sta::sta_to_db_pin [sta::find_pin $pin_name]] getBBox]
    set x [expr {$x + [$box xMin] / double($dbu) / [llength $pin_names]}]
    set y [expr {$y + [$box yMin] / double($dbu) / [llength $pin_names]}]
  }
  incr ::clock_delay_count
  insert_buffer -buffer_cell $master -load_pins $pin_names -location [list $x $y] \
    -buffer_name clock_delay_$::clock_delay_count -net_name clock_delay_net_$::clock_delay_count
  estimate_parasitics -placement
  # The tool appends a number to the given name, so the buffer is found as the loads' driver.
  set net [[sta::sta_to_db_pin [sta::find_pin [lindex $pin_names 0]]] getNet]
  return [[[$net getFirstOutput] getInst] getName]
}

# Delay buffers that drive several registers are one size up. In run 029 a BUFx4 in front of 11
# port registers of u_slice0 gave their clock pins 60.5 ps of slew at TT (limit 60), and one in
# front of 12 gave 58 ps; a BUFx4 in front of 4 gave 22 ps at SS.
proc delay_master {pin_names} {
  return [expr {[llength $pin_names] > 4 ? "BUFx6f_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
}

proc unbuffer_clock_pins {pin_names buffer_name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $buffer_name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  foreach pin_name $pin_names {
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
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
  buffer_clock_pins [list $pin_name] BUFx12f_ASAP7_75t_R
  lassign [rx_slacks $inst_name] setup hold
  set count 1
  while {$count < 30 && $setup < $hold} {
    set buffer [buffer_clock_pins [list $pin_name] BUFx4_ASAP7_75t_R]
    lassign [rx_slacks $inst_name] new_setup new_hold
    if {min($new_setup, $new_hold) <= min($setup, $hold)} {
      unbuffer_clock_pins [list $pin_name] $buffer
      break
    }
    set setup $new_setup
    set hold $new_hold
    incr count
  }
  utl::info FLW 945 [format "%s: %d buffers, RX setup %.1f ps and hold %.1f ps, worst over both corners" \
    $pin_name $count $setup $hold]
}

# Early rclk flops get one delay buffer per clock net in front of the early ones, never one per
# pin on a shared net, so that each buffer drives a short net of its own.
set rclk_mean [mean_clock_arrival rclk slow]
set early [dict create]
foreach pin [all_registers -clock rclk -edge_triggered -clock_pins] {
  set pin_name [get_full_name $pin]
  if {[pin_arrival $pin_name rclk slow] < $rclk_mean - 30.0} {
    dict lappend early [[[sta::sta_to_db_pin $pin] getNet] getName] $pin_name
  }
}
dict for {net_name pin_names} $early {
  set before [pin_arrival [lindex $pin_names 0] rclk slow]
  set count 0
  while {[pin_arrival [lindex $pin_names 0] rclk slow] < $rclk_mean - 30.0 && $count < 30} {
    buffer_clock_pins $pin_names [delay_master $pin_names]
    incr count
  }
  utl::info FLW 946 [format "%s: %d buffers before %d flops, %.1f to %.1f ps against %.1f" $net_name \
    $count [llength $pin_names] $before [pin_arrival [lindex $pin_names 0] rclk slow] $rclk_mean]
}

# PORT REGISTER ARRIVALS
# Sign-off holds every register that meets a port to within 50 ps of the mean lclk arrival. The
# tree builder misses that in two ways. A gated branch is balanced on the tree of the partitions
# and clock gates, not on the register tree, and slice 3's R gate came out about 50 ps early in
# run 019. The few ungated slice registers at the die's ends hang on register-tree leaves over
# 200 um away and arrived up to 185 ps late. Each branch is brought to within 30 ps of the mean
# at the slow corner: a late gate moves up its delay chain one net at a time, an early branch
# gets delay buffers, and late ungated registers get a feed of their own from a nearby earlier
# net of the lclk tree.
proc walk_to_registers {nets forward} {
  set seen [dict create]
  set found [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {($forward && ![$iterm isInputSignal]) || (!$forward && ![$iterm isOutputSignal])} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        if {![string match ICG* [$master getName]]} {
          dict set found $inst 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && (($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal]))} {
          lappend nets $next
        }
      }
    }
  }
  return [dict keys $found]
}

proc clock_gate_above {iterm} {
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

proc mean_arrival {pin_names} {
  set sum 0.0
  foreach pin_name $pin_names {
    set sum [expr {$sum + [pin_arrival $pin_name lclk slow]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

proc move_clock_pins {pin_names net} {
  foreach pin_name $pin_names {
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
}

# Delay buffers in front of a branch while they bring its registers nearer the mean.
proc delay_branch {buffer_pins register_pins target} {
  set count 0
  set error [expr {[mean_arrival $register_pins] - $target}]
  while {$error < -30.0 && $count < 10} {
    set buffer [buffer_clock_pins $buffer_pins [delay_master $buffer_pins]]
    set new_error [expr {[mean_arrival $register_pins] - $target}]
    if {abs($new_error) >= abs($error)} {
      unbuffer_clock_pins $buffer_pins $buffer
      break
    }
    set error $new_error
    incr count
  }
  return $count
}

set lclk_mean [mean_clock_arrival lclk slow]
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {lclk rclk lrst_n rrst_n scan_en test_mode bist_start} || [string match scan_* $name]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs [$bterm getNet]
  } else {
    lappend outputs [$bterm getNet]
  }
}
set branches [dict create]
foreach inst [lsort -unique [concat [walk_to_registers $inputs 1] [walk_to_registers $outputs 0]]] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set pin_name [$inst getName]/CLK
  if {[catch {pin_arrival $pin_name lclk slow}]} {
    continue
  }
  set gate [clock_gate_above $clock_pin]
  if {$gate ne ""} {
    dict lappend branches [list gate [$gate getName]] $pin_name
  } else {
    dict lappend branches [list net [[$clock_pin getNet] getName]] $pin_name
  }
}

# Ungated nets of the lclk tree, as feeds for late registers, by name: a move or a feed can
# remove a buffer and its net while the list is in use.
proc tree_feeds {} {
  set feeds {}
  set nets [list [[[ord::get_db_block] findBTerm lclk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    lappend feeds [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $feeds
}

# A clock buffer left without loads by a move or a feed is removed, and so on up the tree.
proc remove_unloaded_buffers {net} {
  set removed 0
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    set net $input
    incr removed
  }
  if {$removed} {
    estimate_parasitics -placement
  }
}

# A late branch takes a feed from the nearest tree net whose loads see the clock early enough:
# the latest such net within reach, or else the nearest one. A gate's feed must come earlier
# than a register's by the tree below the gate. The feed's buffer stands beside the pins it
# drives; the feed is undone where it leaves the branch no nearer the mean. Returns the steps
# taken, or -1.
proc feed_branch {kind name pin_names feed_pins reach feeds lclk_mean} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set before [mean_arrival $pin_names]
  if {$kind eq "gate"} {
    set latest [expr {$lclk_mean - ($before - [pin_arrival [lindex $feed_pins 0] lclk slow]) - 20.0}]
  } else {
    set latest [expr {$lclk_mean - 40.0}]
  }
  set sum_x 0
  set sum_y 0
  foreach pin_name $feed_pins {
    lassign [[[sta::sta_to_db_pin [sta::find_pin $pin_name]] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $feed_pins]}]
  set y [expr {$sum_y / [llength $feed_pins]}]
  set old_net [[sta::sta_to_db_pin [sta::find_pin [lindex $feed_pins 0]]] getNet]
  set best {}
  foreach net_name $feeds {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net_name eq [$old_net getName]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] load_x load_y
      set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]
      if {$best ne "" && $distance > $reach && $distance >= [lindex $best 0]} {
        continue
      }
      set load_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[catch {pin_arrival $load_name lclk slow} arrival] || $arrival >= $latest} {
        continue
      }
      set near [expr {$distance <= $reach}]
      if {$best eq "" || ($near && ([lindex $best 0] > $reach || $arrival > [lindex $best 2])) || (!$near && $distance < [lindex $best 0])} {
        set best [list $distance $net $arrival]
      }
    }
  }
  if {$best eq ""} {
    utl::warn FLW 949 "$name: no earlier lclk net to feed [llength $pin_names] port registers from"
    return -1
  }
  set buffer [buffer_clock_pins $feed_pins [delay_master $feed_pins]]
  move_clock_pins [list $buffer/A] [lindex $best 1]
  set error [expr {[mean_arrival $pin_names] - $lclk_mean}]
  if {$error > -30.0 && abs($error) >= abs($before - $lclk_mean)} {
    utl::warn FLW 950 [format "%s: a feed from %s would leave %.1f ps, so it stays" $name [[lindex $best 1] getName] $error]
    set feed_net [[[$block findInst $buffer] findITerm Y] getNet]
    move_clock_pins $feed_pins $old_net
    odb::dbInst_destroy [$block findInst $buffer]
    odb::dbNet_destroy $feed_net
    estimate_parasitics -placement
    return -1
  }
  remove_unloaded_buffers $old_net
  return [expr {1 + [delay_branch [list $buffer/A] $pin_names $lclk_mean]}]
}

# A late gate first moves its clock pin up the tree one net at a time, while the net's driver
# stands within 60 um of the gate: in run 032 three such steps left slice 2's r_main gate on
# 190 um of bare clock wire, which the estimate read 33 ps faster than the routed layout at FF.
# Where that leaves the branch late, the gate takes a feed beside it.
proc balance_branch {kind name pin_names feeds lclk_mean} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set before [mean_arrival $pin_names]
  set error [expr {$before - $lclk_mean}]
  if {abs($error) <= 30.0} {
    return
  }
  set steps 0
  if {$kind eq "gate" && $error > 0} {
    set gate [$block findInst $name]
    set gate_pin [$gate findITerm CLK]
    lassign [$gate getLocation] gate_x gate_y
    while {$error > 30.0} {
      set old_net [$gate_pin getNet]
      set driver [$old_net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set new_net [[[$driver getInst] findITerm A] getNet]
      set new_driver [$new_net getFirstOutput]
      if {$new_driver eq "NULL"} {
        break
      }
      lassign [[$new_driver getInst] getLocation] driver_x driver_y
      if {(abs($driver_x - $gate_x) + abs($driver_y - $gate_y)) / double($dbu) > 60.0} {
        break
      }
      move_clock_pins [list $name/CLK] $new_net
      set new_error [expr {[mean_arrival $pin_names] - $lclk_mean}]
      if {abs($new_error) >= abs($error)} {
        move_clock_pins [list $name/CLK] $old_net
        break
      }
      remove_unloaded_buffers $old_net
      set error $new_error
      incr steps
    }
    if {$error > 30.0} {
      set fed [feed_branch gate $name $pin_names [list $name/CLK] 60.0 $feeds $lclk_mean]
      if {$fed > 0} {
        incr steps $fed
      }
    }
  } elseif {$kind eq "gate"} {
    set steps [delay_branch [list $name/CLK] $pin_names $lclk_mean]
  } elseif {$error < 0} {
    set steps [delay_branch $pin_names $pin_names $lclk_mean]
  } else {
    set steps [feed_branch net $name $pin_names $pin_names 100.0 $feeds $lclk_mean]
    if {$steps < 0} {
      return
    }
  }
  utl::info FLW 951 [format "%s %s: %d port registers, %d steps, %.1f to %.1f ps against the mean %.1f" \
    $kind $name [llength $pin_names] $steps $before [mean_arrival $pin_names] $lclk_mean]
}

# Feeds and moves can leave clock nets over 60 um, which are cut before each further pass, so
# that it reads the branches on buffered wires: in a trial on run 031's placement, the cut after
# one pass left four branches 47 to 65 ps late. A feed also loads the tree net that it takes,
# which delays that net's other branches (slice 2's AR gates by 22 ps in a trial of two passes),
# so a third pass follows (all branches then within 28.2 ps of the mean in the trial). Its feeds
# reach 60 um at most for a gate and 100 um for registers, and are left as they are.
foreach pass {1 2 3} {
  if {$pass > 1} {
    repair_clock_nets -max_wire_length 60
    estimate_parasitics -placement
  }
  set lclk_mean [mean_clock_arrival lclk slow]
  set feeds [tree_feeds]
  dict for {branch pin_names} $branches {
    balance_branch {*}$branch $pin_names $feeds $lclk_mean
  }
}
set lclk_mean [mean_clock_arrival lclk slow]
dict for {branch pin_names} $branches {
  utl::info FLW 958 [format "%s %s after the balance: %.1f ps against the mean %.1f" \
    {*}$branch [mean_arrival $pin_names] $lclk_mean]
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
# The hold check stays at the launch edge, where a setup multicycle alone would move it nine
# periods on.
set_multicycle_path -hold 9 -from [get_ports {lrst_n rrst_n}]
# Flow only: shift mode counts the reset pins' hold budget from the mean register arrival and
# checks every endpoint of the pins, the first synchronizer stage included, while this SDC counts
# from the ideal edge and has no hold check into that stage. Repair gets a hold check into that
# stage here, so that it delays the stub from each pin. The budget is a plain number, the slow
# corner's mean arrival less 100 ps, because a reference pin on the min delay also moves the
# max arrival, which the func SDC's max delay into the first stage reads without clock latency
# (a trial's repair then chased -339 ps there). The 100 ps cover the fast corner, where the mean
# comes about 300 ps earlier and the stub's own delay is about 40% shorter. Setup keeps the func
# SDC's bound into the first stage, which is a max delay and outranks the multicycle above.
unset_path_exceptions -hold -from [get_ports lrst_n] -to [get_pins u_reset/u_lclk_sync/sync_stage*0*/D]
unset_path_exceptions -hold -from [get_ports rrst_n] -to [get_pins u_reset/u_rclk_sync/sync_stage*0*/D]
set_input_delay -clock lclk -min [expr {[mean_clock_arrival lclk slow] - 100.0}] [get_ports lrst_n]
set_input_delay -clock rclk -min [expr {[mean_clock_arrival rclk slow] - 100.0}] [get_ports rrst_n]
# Flow only: hold repair asks 15 ps more of the NoC inputs and the lclk scan inputs. In run 025
# such paths lost up to 25 ps at FF between global routing and extraction (the reference
# register's clock came 17.6 ps earlier, the input buffers ran 12.8 ps faster), and on its
# extracted parasitics 37 of them, into the port registers of u_slice0 and u_slice3, miss hold
# by up to 5.4 ps.
set held_inputs [get_ports -filter "direction == input" noc*]
for {set chain 0} {$chain < 34} {incr chain} {
  lappend held_inputs [get_ports scan_in\[$chain\]]
}
set_input_delay {*}[at_mean_arrival lclk] -min -15 $held_inputs

# REPAIR
# The slices' gated branches come out of the tree builder far behind the free tree, and holding
# the partitions' outputs and the broker's reports against them took 8,892 buffers in run 015.
# On the partition of run 018 the default limit of a fifth of the instances stopped hold repair
# (RSZ-0060), so a third is allowed.
repair_timing_helper -max_buffer_percent 33

# LAST HOLD ENDPOINTS
# Hold repair stops with a few endpoints left (RSZ-0064), in a trial -143.9 ps on a scan path into
# u_slice0's gated R branch with 827 ps of setup to spare. Each of the 200 worst gets BUFx2 delay
# in front of its pin while its setup keeps 40 ps. A scratch run of this step on that trial's
# tree stage, with the 20 worst and a setup floor of 150 ps, took 13 of them to positive hold with
# 69 buffers (u_slice0/r_ready_last SI from -144.2 to +20.2 ps) and left the RX pins at the floor.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set hold_names {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
  lappend hold_names [get_full_name [get_property $path endpoint]]
}
set hold_count 0
foreach pin_name $hold_names {
  set steps 0
  while {$steps < 12} {
    set pin [get_pins $pin_name]
    if {[get_property $pin slack_min] >= $::env(HOLD_SLACK_MARGIN) / 2.0 || [get_property $pin slack_max] < 40.0} {
      break
    }
    set box [[sta::sta_to_db_pin [sta::find_pin $pin_name]] getBBox]
    incr hold_count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin_name] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name hold_delay_$hold_count -net_name hold_delay_net_$hold_count
    estimate_parasitics -placement
    incr steps
  }
}
utl::info FLW 952 "[llength $hold_names] endpoints left by hold repair, $hold_count delay buffers in front of them"
report_worst_slack -min -digits 1

# CONSTANT ADAPTER PINS
# 800 adapter outputs (ucie*_tx_data bits that the flit never uses) are driven by tie cells in
# the strip, not by a partition. Under their partition they can only be reached across it,
# where M1 to M7 are taken, and global routing overflowed on every one of them. They move to
# the south edge of the channels and side margins, in x order, on free M5 tracks, so that each
# runs straight down a channel. The floorplan places them under the partition pins of the same
# name; they are moved here to spare a new placement. Each pin's BUFx2 driver and its tie cell
# follow it, to be legalised with the clock cells below: left where the pin was, up to 170 um
# away, 148 of the drivers broke the 320 ps slew limit at SS in run 029.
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

set moved_drivers 0
foreach entry $constant_pins {
  set bterm [$block findBTerm [lindex $entry 1]]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 954 "constant adapter pin [$bterm getName] has no driver"
  }
  set buffer [$driver getInst]
  set tie_driver [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$tie_driver eq "NULL" || ![string match TIE* [[[$tie_driver getInst] getMaster] getName]]} {
    utl::error FLW 955 "constant adapter pin [$bterm getName]: [$buffer getName] is not fed by a tie cell"
  }
  set tie [$tie_driver getInst]
  set pin_box [$bterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$buffer getBBox] getDX] / 2}]
  set y [lindex [$buffer getLocation] 1]
  $buffer setLocation $x $y
  $tie setLocation [expr {$x - [[$tie getBBox] getDX]}] $y
  incr moved_drivers
}
utl::info FLW 956 "$moved_drivers constant adapter drivers and their tie cells moved to their pins"

# CLOCK CELLS SPREAD
# Run 025's worst static drop (VDD 1.812%, limit 1.8%) sat on one row where five clock cells
# of BUFx24 size abutted (two leaf buffers, a wire repair buffer and two of the tree builder's
# dummy loads). Every cell that drives a clock net keeps two free sites on each side at this
# legalisation, so that no row segment carries several of them side by side.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
    lappend clock_cells [sta::find_instance [[$driver getInst] getName]]
  }
}
set_placement_padding -instances $clock_cells -left 2 -right 2
utl::info FLW 953 "[llength $clock_cells] clock cells padded by two sites on each side"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES
global_connect
