# THRESHOLD SWAPS ON PORT BUDGETS OF THE EXTRACTED LAYOUT
# Run twice by pre_final.tcl, each time in an openroad session of its own on SWAP_ODB with the
# extraction SWAP_SPEF:
# - SWAP_STEP=references reads the committed SDC as sign-off reads it (func mode) and writes to
#   SWAP_LIST, for each clock, the register that its port budgets count from, the one nearest the
#   mean clock arrival at every corner ("clock pin" lines);
# - SWAP_STEP=swaps reads SWAP_SDC, the SDC that the flow wrote after the tree (its flow-only
#   exceptions included) with those registers put in, makes the setup and hold swaps of
#   vt_swap.tcl, and writes every instance whose master changed to SWAP_LIST ("instance master"
#   lines) for the finishing session to apply.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(SWAP_ODB)
set block [ord::get_db_block]
proc read_extraction {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SWAP_SPEF)
  }
}

if {$::env(SWAP_STEP) eq "references"} {
  # The reference registers are chosen on the arrivals of the parasitics read before the SDC.
  read_extraction
  unset -nocomplain ::env(FLOW_SCAN_FREE)
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set file [open $::env(SWAP_LIST) w]
  foreach chosen [lsort [array names ::clock_arrival::chosen]] {
    set comma [string first , $chosen]
    set clock [string range $chosen 0 [expr {$comma - 1}]]
    set pin [string range $chosen [expr {$comma + 1}] end]
    puts $file [list $clock $pin]
    puts [format "swap_fresh: %s counts from %s (mean arrival %.1f ps at SS, %.1f ps at FF)" $clock $pin \
      [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
  }
  close $file
  exit
}

# The SDC's loads are timed right only with the SPEF read after them.
read_sdc $::env(SWAP_SDC)
read_extraction
set_propagated_clock [all_clocks]
puts [format "swap_fresh: setup %.1f ps, hold %.1f ps on the layout's port budgets" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}
source [file join [file dirname [info script]] .. scripts vt_swap.tcl]
qos_vt_swap $::env(QOS_SWAP_SETUP_TARGET) $::env(QOS_SWAP_HOLD_MARGIN) 4
qos_vt_hold_swap $::env(QOS_SWAP_HOLD_TARGET) $::env(QOS_SWAP_SETUP_TARGET) 4

# SLEW
# Threshold swaps keep every wire, so slew is mended here only through the drivers' strength.
# A hold swap whose output net has a pin over the guard (the library's 320 ps less a tenth) is
# undone, and the driver of each pin over the guard is made faster where hold keeps its margin.
# Run 032's sign-off found 33 pins over 320 ps at SS, nearly all on long wires from RVT BUFx3
# cells that placement repair had put on the ring and configuration buses.
set slew_guard 288.0
proc qos_output_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}
set undone 0
foreach inst [$block getInsts] {
  set old $before([$inst getName])
  if {[[$inst getMaster] getName] ne $old && [qos_slower_master [[ord::get_db] findMaster $old]] eq [$inst getMaster]
      && [qos_output_slew $inst] > $slew_guard} {
    $inst swapMaster [[ord::get_db] findMaster $old]
    incr undone
  }
}
puts "swap_fresh: $undone hold swaps undone for slew over $slew_guard ps"
set_max_transition $slew_guard [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set drivers {}
foreach line [split $report \n] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit *Slew *Slack" $line] || [regexp {^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
    error "swap_fresh: cannot read slew report line '$line'"
  }
  set db_pin [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL" || [[$db_pin getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set driver [[$db_pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [lsearch -exact $drivers [$driver getInst]] < 0} {
    lappend drivers [$driver getInst]
  }
}
set faster 0
set refused 0
foreach inst $drivers {
  set old [$inst getMaster]
  set new [qos_faster_master $old]
  if {$new eq ""} {
    continue
  }
  $inst swapMaster $new
  if {[qos_worst_pin_slack $inst slack_min] < $::env(QOS_SWAP_HOLD_MARGIN)} {
    $inst swapMaster $old
    incr refused
  } else {
    incr faster
  }
}
puts "swap_fresh: [llength $drivers] drivers of pins over $slew_guard ps, $faster made faster, $refused refused for hold"
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
puts "swap_fresh: pins over $slew_guard ps after the slew swaps: [llength [regexp -all -inline {VIOLATED} $report]]"

puts [format "swap_fresh: setup %.1f ps, hold %.1f ps after the swaps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
set file [open $::env(SWAP_LIST) w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $before([$inst getName])} {
    puts $file [list [$inst getName] $master]
    incr count
  }
}
close $file
puts "swap_fresh: $count masters changed"
