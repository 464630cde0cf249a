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
