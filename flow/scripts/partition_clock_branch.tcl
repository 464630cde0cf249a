source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BRANCH_ODB)

# The port budgets count from the mean register arrival once the tree is marked as built.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(BRANCH_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
  flush $::report
}


# MEASURES
proc pin_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found lclk $corner]} {
    error "partition_clock_branch: no lclk arrival at $pin_name"
  }
  return [sta::time_sta_ui [dict get $found lclk $corner]]
}

# Worst RX slack over a partition's adapter pins as setup at SS, hold at SS, setup at FF and hold
# at FF, in ps, from the timer's own endpoint report of each. The pins include the partition's
# ucie_rx_ready output, whose setup at SS bounds a late clock as the RX inputs' hold does.
proc rx_slacks {inst_name} {
  set pins [get_pins $inst_name/ucie_rx*]
  if {![llength $pins]} {
    error "partition_clock_branch: $inst_name has no ucie_rx pin"
  }
  set slacks {}
  foreach corner {slow fast} {
    foreach side {max min} {
      sta::redirect_string_begin
      report_checks -path_delay $side -scenes $corner -through $pins -format end
      set text [sta::redirect_string_end]
      set found {}
      foreach line [split $text \n] {
        if {[regexp {^\S+ \((qos_part|output)\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)$} [string trim $line] -> kind slack]} {
          lappend found $slack
        }
      }
      if {[llength $found] != 1} {
        error "partition_clock_branch: no single $side endpoint at $corner for $inst_name in:\n$text"
      }
      lappend slacks [lindex $found 0]
    }
  }
  return $slacks
}

# Arrival of every top register at both corners, in ps.
proc register_arrivals {} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set found {}
  dict for {pin corners} [dict get $all lclk] {
    dict set found [sta::get_full_name $pin] \
      [list [sta::time_sta_ui [dict get $corners slow]] [sta::time_sta_ui [dict get $corners fast]]]
  }
  return $found
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin_name $pins {
    set worst [expr {max($worst, [get_property [get_pins $pin_name] slew_max])}]
  }
  return $worst
}

proc partition_line {inst_name} {
  set pin_name $inst_name/lclk
  return [format "%-8s pin SS %6.1f FF %6.1f spread %6.1f  RX SS setup %6.1f hold %6.1f  FF setup %6.1f hold %6.1f" \
    $inst_name [pin_arrival $pin_name slow] [pin_arrival $pin_name fast] \
    [expr {[pin_arrival $pin_name slow] - [pin_arrival $pin_name fast]}] {*}[rx_slacks $inst_name]]
}

# STARTING POINT
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qos_part"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 4} {
  error "partition_clock_branch: [llength $partitions] partitions found, not 4"
}
set reference [lindex [at_mean_arrival lclk] end]
say "database $::env(BRANCH_ODB)"
say [format "top registers: mean lclk arrival SS %.1f FF %.1f ps, budgets from %s" \
  [mean_clock_arrival lclk slow] [mean_clock_arrival lclk fast] [sta::get_full_name $reference]]
say "as built:"
foreach inst_name $partitions {
  say "  [partition_line $inst_name]"
}
set registers_before [register_arrivals]

# OLD DELAY CHAINS OFF
# Each partition pin goes back onto the tree builder's leaf net, and the buffers that the
# tree stage put in front of it are removed. The nets from the root down to the leaf are noted,
# and the first of them, the root, is the tap of every branch.
set taps {}
set leaves {}
foreach inst_name $partitions {
  set iterm [[$block findInst $inst_name] findITerm lclk]
  set net [$iterm getNet]
  while {[string match clock_delay_* [[[$net getFirstOutput] getInst] getName]]} {
    set buffer [[$net getFirstOutput] getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
  $iterm connect $net
  set path {}
  set upper $net
  while {[set driver [$upper getFirstOutput]] ne "NULL"} {
    set upper [[[$driver getInst] findITerm A] getNet]
    set path [linsert $path 0 [$upper getName]]
  }
  # The port net itself has no placed driver, so the path starts below the port's buffer.
  dict set taps $inst_name [lrange $path 1 end]
  dict set leaves $inst_name [$net getName]
}
estimate_parasitics -placement
say "tree leaf alone:"
foreach inst_name $partitions {
  say "  [partition_line $inst_name]"
}

set registers_leaf [register_arrivals]

# At SS the RX pins leave a window for the pin's arrival, from the setup bound to the hold bound.
# Its middle is the first target of the search.
set windows {}
foreach inst_name $partitions {
  lassign [rx_slacks $inst_name] setup_slow hold_slow
  set arrival [pin_arrival $inst_name/lclk slow]
  dict set windows $inst_name [list [expr {$arrival - $setup_slow}] [expr {$arrival + $hold_slow}]]
}

# BRANCH BUILDING
# A branch is a chain of buffers from beside the tap net's driver to beside the partition pin,
# spaced evenly along a path that runs in x at the driver's height and then in y, so that every
# wire segment has the same length. The tap net gains one input pin and a short wire. The
# partition's clock input is 18 fF, so the last buffer is a BUFx12f, as in the tree stage: a
# small one there slows the pin's edge, and the view then asks more hold at the RX pins.
proc build_branch {inst_name tap_name chain {last BUFx12f_ASAP7_75t_R}} {
  set block [ord::get_db_block]
  lappend chain $last
  set count [llength $chain]
  set tap [$block findNet $tap_name]
  set iterm [[$block findInst $inst_name] findITerm lclk]
  lassign [[[$tap getFirstOutput] getInst] getLocation] x0 y0
  set box [$iterm getBBox]
  set x1 [$box xMin]
  set y1 [$box yMax]
  set run_x [expr {abs($x1 - $x0)}]
  set length [expr {$run_x + abs($y1 - $y0)}]
  $iterm disconnect
  set net $tap
  set cells {}
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$count > 1 ? $length * $index / double($count - 1) : $length}]
    if {$along <= $run_x} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run_x)}]
    }
    set name ${inst_name}_clock_branch_$index
    set master [[ord::get_db] findMaster [lindex $chain $index]]
    if {$master eq "NULL"} {
      error "partition_clock_branch: no master [lindex $chain $index]"
    }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    lappend cells $name
  }
  $iterm connect $net
  estimate_parasitics -placement
  return [list $cells [expr {$length / double([$block getDbUnitsPerMicron])}]]
}

proc remove_branch {inst_name cells leaf_name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm lclk]
  $iterm disconnect
  foreach name $cells {
    set buffer [$block findInst $name]
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  $iterm connect [$block findNet $leaf_name]
}

# Worst of the four RX slacks, the four, chain, slew on the chain, pin arrivals, length.
proc branch_trial {inst_name tap_name chain last} {
  lassign [build_branch $inst_name $tap_name $chain $last] cells length
  set slacks [rx_slacks $inst_name]
  set slew [worst_slew [lmap cell $cells {string cat $cell /Y}]]
  set trial [list [tcl::mathfunc::min {*}$slacks] $slacks $chain $last $slew \
    [pin_arrival $inst_name/lclk slow] [pin_arrival $inst_name/lclk fast] $length]
  remove_branch $inst_name $cells [dict get $::leaves $inst_name]
  return $trial
}

# BUFFER CHARACTER
# Each buffer is tried as a chain of ten at each spacing (um), running east along the strip
# from near the west edge, fed from the root net. The stage delay is the mean over the middle
# stages, away from both ends.
set masters [expr {[info exists ::env(BRANCH_MASTERS)] ? $::env(BRANCH_MASTERS) :
  "BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R"}]
set spacings {5 20 40 60}
set first [lindex $partitions 0]
set root [lindex [dict get $taps $first] 0]
set tap_driver [[[$block findNet $root] getFirstOutput] getInst]
lassign [$tap_driver getLocation] root_x root_y
set stage_delays {}
say "stage delay along a chain of ten fed from $root:"
foreach master_name $masters {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "partition_clock_branch: no master $master_name"
  }
  foreach spacing $spacings {
    set net [$block findNet $root]
    set cells {}
    for {set index 0} {$index < 10} {incr index} {
      set name character_$index
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {round((20 + $index * $spacing) * $dbu)}] $root_y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $net
      lappend cells $name
    }
    estimate_parasitics -placement
    set slow [expr {([pin_arrival character_8/Y slow] - [pin_arrival character_2/Y slow]) / 6.0}]
    set fast [expr {([pin_arrival character_8/Y fast] - [pin_arrival character_2/Y fast]) / 6.0}]
    set slew [worst_slew [lmap cell [lrange $cells 2 8] {string cat $cell /Y}]]
    dict set stage_delays $master_name $spacing [list $slow $fast]
    say [format "  %-20s every %2d um  SS %5.1f FF %5.1f ps, ratio %.2f, slew %5.1f ps" \
      $master_name $spacing $slow $fast [expr {$slow / $fast}] $slew]
    foreach name $cells {
      set buffer [$block findInst $name]
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
}
estimate_parasitics -placement

# Stage delay at a spacing, from the measured ones, straight between them and beyond the last.
proc stage_delay {master_name spacing corner} {
  set points [dict get $::stage_delays $master_name]
  set keys [dict keys $points]
  set lower [lindex $keys 0]
  foreach upper [lrange $keys 1 end] {
    if {$spacing <= $upper || $upper == [lindex $keys end]} {
      break
    }
    set lower $upper
  }
  set low [lindex [dict get $points $lower] $corner]
  set high [lindex [dict get $points $upper] $corner]
  return [expr {$low + ($high - $low) * ($spacing - $lower) / double($upper - $lower)}]
}

# SEARCH
# The chain is count buffers of one kind and a last one beside the pin. Its count is first
# estimated from the stage delays, with count equal segments, to put the pin in the middle of
# its window at SS. Segments stay within the longest spacing measured, because longer ones are
# wire-bound and lose the buffers' spread. Each trial corrects the window, which narrows as the
# branch's own derated delay grows, and the count then moves a buffer at a time until setup and
# hold at SS cross. Hold at FF is what the kind of buffer leaves. Last, the best chain is
# trimmed at its pin end: other last buffers, then the chain's buffers nearest the pin one at a
# time to the neighbouring kind, each kept while the worst slack rises.
set search_masters [expr {[info exists ::env(BRANCH_SEARCH)] ? $::env(BRANCH_SEARCH) :
  "BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R"}]
set last_masters {BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set slew_limit 320.0
set tap_slow [pin_arrival [$tap_driver getName]/Y slow]
set last_slow [stage_delay BUFx12f_ASAP7_75t_R 5 0]

proc estimate_count {master_name length fewest target} {
  set estimate {}
  for {set count $fewest} {$count <= 40} {incr count} {
    set spacing [expr {$length / $count}]
    set slow [expr {$::tap_slow + $count * [stage_delay $master_name $spacing 0] + $::last_slow}]
    if {$estimate eq "" || abs($slow - $target) < [lindex $estimate 1]} {
      set estimate [list $count [expr {abs($slow - $target)}]]
    }
  }
  return [lindex $estimate 0]
}

proc short_name {master_name} {
  return [regsub {_ASAP7_75t_} $master_name _]
}

proc trial_line {inst_name trial} {
  lassign $trial margin slacks chain last slew slow fast length
  set kinds {}
  foreach master_name [lsort -unique $chain] {
    lappend kinds "[llength [lsearch -all $chain $master_name]] [short_name $master_name]"
  }
  return [format "%-8s %-24s + %-10s %5.1f um  pin SS %6.1f FF %6.1f  RX SS setup %5.1f hold %5.1f  FF setup %5.1f hold %5.1f  slew %4.1f" \
    $inst_name [join $kinds ", "] [short_name $last] $length $slow $fast {*}$slacks $slew]
}

proc keep_best {inst_name trial} {
  say "  [trial_line $inst_name $trial]"
  if {[lindex $trial 4] > $::slew_limit} {
    return 0
  }
  if {[dict exists $::best $inst_name] && [lindex $trial 0] <= [lindex [dict get $::best $inst_name] 0]} {
    return 0
  }
  dict set ::best $inst_name $trial
  return 1
}

set best {}
say "branches from $root:"
foreach inst_name $partitions {
  lassign [dict get $windows $inst_name] early late
  lassign [[[$block findInst $inst_name] findITerm lclk] getAvgXY] found pin_x pin_y
  set length [expr {(abs($pin_x - $root_x) + abs($pin_y - $root_y)) / double($dbu)}]
  set fewest [expr {int(ceil($length / [lindex $spacings end]))}]
  foreach master_name $search_masters {
    set count [estimate_count $master_name $length $fewest [expr {($early + $late) / 2}]]
    set trials {}
    set step 0
    while {$count >= $fewest && $count <= 40 && ![dict exists $trials $count]} {
      set trial [branch_trial $inst_name $root [lrepeat $count $master_name] BUFx12f_ASAP7_75t_R]
      dict set trials $count $trial
      lassign [lindex $trial 1] setup_slow hold_slow
      if {$step == 0} {
        # The first trial moves the window, so the count is estimated once more.
        set early [expr {[lindex $trial 5] - $setup_slow}]
        set late [expr {[lindex $trial 5] + $hold_slow}]
        set next [estimate_count $master_name $length $fewest [expr {($early + $late) / 2}]]
        if {$next != $count} {
          set step [expr {$next > $count ? 1 : -1}]
          set count $next
          continue
        }
      }
      set direction [expr {$setup_slow < $hold_slow ? 1 : -1}]
      if {$step != 0 && $direction != $step} {
        break
      }
      set step $direction
      incr count $step
    }
    dict for {count trial} $trials {
      keep_best $inst_name $trial
    }
  }

  # Trim at the pin end.
  lassign [dict get $best $inst_name] margin slacks chain last
  foreach last_name [lrange $last_masters 1 end] {
    keep_best $inst_name [branch_trial $inst_name $root $chain $last_name]
  }
  lassign [dict get $best $inst_name] margin slacks chain last
  lassign $slacks setup_slow hold_slow
  set kind [lsearch $search_masters [lindex $chain end]]
  set other [expr {$setup_slow < $hold_slow ? $kind - 1 : $kind + 1}]
  if {$other >= 0 && $other < [llength $search_masters]} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
      set chain [lreplace $chain $index $index [lindex $search_masters $other]]
      if {![keep_best $inst_name [branch_trial $inst_name $root $chain $last]]} {
        break
      }
    }
  }
}

# BEST BRANCHES TOGETHER
# The four best branches are built at once, so that the root net carries all its new loads.
say "best branches, all four built:"
set branch_outputs {}
foreach inst_name $partitions {
  lassign [dict get $best $inst_name] margin slacks chain last
  lassign [build_branch $inst_name $root $chain $last] cells length
  lappend branch_outputs {*}[lmap cell $cells {string cat $cell /Y}]
  say "  $inst_name: [join [lmap cell [concat $chain [list $last]] {short_name $cell}]] over [format %.1f $length] um"
}
foreach inst_name $partitions {
  say "  [partition_line $inst_name]"
}
say [format "  worst slew on the branches %.1f ps" [worst_slew $branch_outputs]]

# TOP REGISTERS
proc compare_registers {label before after} {
  foreach corner {0 1} corner_name {SS FF} {
    set worst 0.0
    set worst_pin ""
    set sum_before 0.0
    set sum_after 0.0
    dict for {pin_name times} $before {
      set old [lindex $times $corner]
      set new [lindex [dict get $after $pin_name] $corner]
      if {abs($new - $old) > $worst} {
        set worst [expr {abs($new - $old)}]
        set worst_pin $pin_name
      }
      set sum_before [expr {$sum_before + $old}]
      set sum_after [expr {$sum_after + $new}]
    }
    set count [dict size $before]
    say [format "  %s at %s: %d registers, mean %.1f to %.1f ps, largest move %.1f ps (%s)" $label \
      $corner_name $count [expr {$sum_before / $count}] [expr {$sum_after / $count}] $worst $worst_pin]
  }
}
say "top registers:"
set registers_after [register_arrivals]
compare_registers "as built to branches" $registers_before $registers_after
compare_registers "leaf alone to branches" $registers_leaf $registers_after
compare_registers "as built to leaf alone" $registers_before $registers_leaf

# LEGAL PLACEMENT
detailed_placement
estimate_parasitics -placement
say "after detailed placement:"
foreach inst_name $partitions {
  say "  [partition_line $inst_name]"
}
compare_registers "as built to placed branches" $registers_before [register_arrivals]
close $report
