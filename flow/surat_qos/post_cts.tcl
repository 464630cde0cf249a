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

# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which exists only now, so
# the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_latency -include_internal_latency

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES
global_connect
