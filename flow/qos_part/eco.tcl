source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_ODB)] 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(QOS_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The placement estimate comes first, so that nets made by the repair get an estimated wire
# of their own. Without it they had none (EST-0027), and the reroute took 16 ps from the slack
# that repair had left.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
}

# REMAINING VIOLATIONS
# Scan pins are free in the flow's SDC, so hold here covers the shift paths too.
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set slew [sta::max_slew_violation_count]
set load [sta::max_capacitance_violation_count]
puts [format "routed: setup %.1f ps, hold %.1f ps, %d slew and %d load violations" \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $load]
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# The repair aims at the full margin, but a database that meets timing is left untouched, since
# the ECO routes the whole block again.
if {$setup >= 0 && $hold >= 0 && $slew == 0 && $load == 0} {
  puts "no ECO needed"
  file copy -force $::env(ECO_ODB) $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

# RESIZE AND BUFFER
# Cells that keep their master keep their place. New cells, and cells that repair gave a larger
# master, are legalised around them: a resized cell left LOCKED overlaps its neighbours, which the
# filler placement then reports (75 overlaps, DPL-0033, in the first form of this stage).
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_design_helper
# Rerouting the whole block moves slack: repair to +15.9 ps read -0.4 ps after it (run 018), and
# repair to +15.1 ps read -7.0 ps (run 020). Setup is therefore repaired to a margin of its own,
# in ps, set here, not in config.mk, whose content is an input of every stage from synthesis on.
set ::env(SETUP_SLACK_MARGIN) 30
repair_timing_helper -setup
# The RX input pins leave little room between setup at SS and hold at FF. In run 031 hold repair,
# held to the 30 ps setup margin, stopped at -8.2 ps on rx_beat, so hold buffers may take setup
# down to 10 ps.
set ::env(SETUP_SLACK_MARGIN) 10
repair_timing_helper -hold

# HOLD LEFTOVERS
# repair_timing can leave an endpoint short of hold with setup to spare (run 031: rx/credit_in
# at -2.3 ps with +38 ps of setup at SS, RSZ-0064, and +9.4 ps and +9.2 ps with one buffer more).
# Each such D pin gets a BUFx2 of its own in front of it, while its setup slack is above 25 ps.
# The new nets keep no parasitics, since a new estimate would replace the extracted ones of
# every net.
set added 0
for {set round 0} {$round < 3} {incr round} {
  set short {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[get_property $pin direction] eq "input" && [get_property $pin slack_max] > 25} {
      lappend short $pin
    }
  }
  if {![llength $short]} {
    break
  }
  foreach pin $short {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    incr added
  }
}
puts "ECO: $added buffers in front of hold endpoints left by repair"
set freed 0
foreach inst $locked {
  if {![catch {$inst getName}] && [lindex $before([$inst getName]) 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "ECO: $freed resized cells legalised with the new ones"
detailed_placement
foreach inst $locked {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus PLACED
  }
}
# An overlap or a cell off its row stops the stage here (DPL-0033), not at the filler placement.
check_placement -verbose

# NETS TO ROUTE AGAIN
# The router takes the new guides of every net after the incremental global route, and wires
# kept from the first route then clash with them (two million markers in a first try). Every
# signal wire is removed and the whole block is routed again on the new guides.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
puts "ECO cells new, moved or resized: $changed"
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas

# Extraction drops the router's patches, so the database is written first.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
}
puts [format "after the ECO: setup %.1f ps, hold %.1f ps, %d slew and %d load violations" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_checks -path_delay max -fields {slew cap fanout} -digits 1
