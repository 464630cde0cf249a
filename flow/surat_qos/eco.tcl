# SLEW ECO ON THE ROUTER'S DATABASE
# Reads ECO_ODB (the router's database, 5_2_drt.odb) and writes 5_2_route.odb for the fill step.
# Run 033's sign-off found 3 ring flops' D pins in u_ring1 over the 320 ps slew limit at SS (up
# to 345 ps) at the end of 100 um wires whose drivers were LVT already, so only a buffer on the
# wire mends them. The stage extracts the routed layout, repairs slew and load with a margin,
# legalises only the new cells, and routes again only the nets whose pins changed: every other
# net keeps its wires and loses its guides, so the router leaves it alone.
#
# Outside the build: it runs as the make top-eco stage of c8fc84f. Its first run, on run 033's
# router database, stood at 1,345,823 markers at 30% of the router's first pass and was stopped.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_ODB)] 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The placement estimate comes first, so that nets made by the repair get an estimated wire of
# their own (EST-0027 otherwise).
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
proc read_extraction {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
  }
}
read_extraction
set slew [sta::max_slew_violation_count]
set load [sta::max_capacitance_violation_count]
puts [format "routed: setup %.1f ps, hold %.1f ps, %d slew and %d load violations" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $slew $load]

# The margin is read on the extraction itself, so it covers only the difference between this
# extraction and sign-off's; a database with no pin within it is passed on untouched.
set margin 10
# The count is taken under a design limit of 320 ps less the margin, and the limit is then set
# back to 320 ps, the library's default_max_transition, which every pin here carries.
set_max_transition [expr {320.0 * (100 - $margin) / 100}] [current_design]
set near [sta::max_slew_violation_count]
set_max_transition 320.0 [current_design]
if {$near == 0 && $load == 0} {
  puts "ECO: no pin within $margin% of its slew limit, database passed on"
  file copy -force $::env(ECO_ODB) $::env(RESULTS_DIR)/5_2_route.odb
  exit
}
puts "ECO: $near pins within $margin% of their slew limit"

# REPAIR
# Every placed cell is locked, so that only the new buffers are legalised.
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A net's pins as sorted instance and pin names.
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}
global_route -start_incremental
repair_design -slew_margin $margin -cap_margin $margin -verbose
detailed_placement
foreach inst $locked {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# A net is routed again when its pins changed or one of its cells is new, moved or resized.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend moved $name
  }
}
set reroute [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [net_pins $net]
  set touched [expr {![info exists pins_before([$net getName])] || $pins_before([$net getName]) ne $pins}]
  foreach pin $pins {
    if {[lindex $pin 0] in $moved} {
      set touched 1
    }
  }
  if {$touched} {
    dict set reroute [$net getName] 1
  }
}
global_route -end_incremental
puts "ECO: [llength $moved] cells new, moved or resized, [dict size $reroute] nets to route again"
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $reroute [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  } else {
    $net clearGuides
  }
}
global_connect

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# Extraction drops the router's patches, so the database is written first.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
read_extraction
puts [format "after the ECO: setup %.1f ps, hold %.1f ps, %d slew and %d load violations" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
