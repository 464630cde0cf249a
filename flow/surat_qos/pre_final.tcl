# MARGINS OF THE SWAPS
set ::env(QOS_SWAP_SETUP_TARGET) 20
set ::env(QOS_SWAP_HOLD_TARGET) 5
set ::env(QOS_SWAP_HOLD_MARGIN) 10

# PARASITICS
# Sourced before the final report writes 6_final. Extraction drops the router's patches from the
# database that it runs on, and the GDS then lacks them, so the saved database is extracted by a
# process of its own. Both corners read the one extraction.
proc qos_openroad {script args} {
  exec env {*}$args openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $script \
    >@ stdout 2>@ stderr
}
set odb $::env(RESULTS_DIR)/6_1_fill.odb
set spef $::env(OBJECTS_DIR)/pre_final.spef
qos_openroad $::env(TOP_FLOW)/../scripts/extract.tcl EXTRACT_ODB=$odb EXTRACT_SPEF=$spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
puts [format "routed: setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

# PORT BUDGETS OF THE EXTRACTED LAYOUT
# This session holds the SDC written after the tree, whose port budgets count from the register
# that was then nearest the mean clock arrival (u_slice2/part_ar_valid for lclk). On run 032's
# global route that register's clock came 8.9 ps before the mean at SS and 0.7 ps at FF, so
# every input path read 8.9 ps better here than in sign-off, which measures the mean on the
# final layout (run 029: a NoC input path at +7.9 ps after the swaps here, -0.141 ps in
# sign-off). OpenSTA can neither replace nor unset an input delay with a reference pin, so
# the registers that sign-off would pick are found on this extraction (swap_fresh.tcl,
# step references), put into a copy of the written SDC, and the swaps are chosen on that copy
# (step swaps), each in a session of its own, and applied here. Swaps keep each cell's footprint, so no wire
# changes.
set references $::env(OBJECTS_DIR)/pre_final_references.txt
qos_openroad $::env(TOP_FLOW)/swap_fresh.tcl SWAP_STEP=references SWAP_ODB=$odb SWAP_SPEF=$spef \
  SWAP_LIST=$references
set file [open $references r]
set reference [dict create]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    dict set reference [lindex $line 0] [lindex $line 1]
  }
}
close $file
set file [open $::env(RESULTS_DIR)/6_1_fill.sdc r]
set lines [split [read $file] \n]
close $file
set moved [dict create]
set out {}
foreach line $lines {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    if {![dict exists $reference $clock]} {
      error "pre_final: no reference register found on the layout for clock $clock"
    }
    set fresh [dict get $reference $clock]
    set line [string map [list "-reference_pin \[get_pins \{$pin\}\]" "-reference_pin \[get_pins \{$fresh\}\]"] $line]
    dict incr moved "$clock $pin -> $fresh"
  }
  lappend out $line
}
if {![dict size $moved]} {
  error "pre_final: no port budget with a reference pin in 6_1_fill.sdc"
}
dict for {change count} $moved {
  puts "pre_final: $count port delays of [lindex $change 0] move from [lindex $change 1] to [lindex $change 3]"
}
set swap_sdc $::env(OBJECTS_DIR)/pre_final_swap.sdc
set file [open $swap_sdc w]
puts -nonewline $file [join $out \n]
close $file

# THRESHOLD SWAPS
set swaps $::env(OBJECTS_DIR)/pre_final_swaps.txt
file delete $swaps
qos_openroad $::env(TOP_FLOW)/swap_fresh.tcl SWAP_STEP=swaps SWAP_ODB=$odb SWAP_SDC=$swap_sdc \
  SWAP_SPEF=$spef SWAP_LIST=$swaps
set block [ord::get_db_block]
set applied 0
set file [open $swaps r]
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "pre_final: swap list line '$line' names no instance or master of this database"
  }
  $inst swapMaster $master
  incr applied
}
close $file
puts "pre_final: $applied swaps applied from $swaps"
puts [format "after the swaps, on the SDC written after the tree: setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay max -fields {slew cap fanout} -digits 1
