# ECO ON THE ROUTER'S DATABASE: SLEW AND PORT REGISTER CLOCKS
# Reads ECO_ODB (the router's database, 5_2_drt.odb) and writes 5_2_route.odb for the fill step.
# Run 033's sign-off found 3 ring flops' D pins in u_ring1 over the 320 ps slew limit at SS (up
# to 345 ps) at the end of 100 um wires whose drivers were LVT already, so only a buffer on the
# wire mends them; and 19 lclk port registers up to 53.8 ps after the mean clock arrival, where
# sign-off allows 50 (port_clock.tcl). The stage extracts the routed layout, repairs slew and
# load with a margin, moves late port registers to nearby leaf nets, legalises only the new
# cells, and routes the top again on the guides (ECO_ROUTE=all, the default), or only the nets
# whose pins changed (ECO_ROUTE=changed): every other net then keeps its wires and loses its
# guides.
#
# Extraction runs in a process of its own on the database file: extract_parasitics drops the
# router's patches from the database that it runs on, and this script's first run (make top-eco
# of c8fc84f, which extracted in this session) then met 1,345,823 markers at 30% of the router's
# first pass, nearly all tiny shapes on nets that it had not touched.
#
# Outside the build: it ran as the make top-eco stage of f5e3c24 (run 034, on run 033's router
# database), in the form that ECO_ROUTE=changed now selects. Its router read 28 markers at 10%
# of the first pass, but stood at 1,055 after nine passes of the second attempt, and was
# stopped. ECO_DRT_END_ITER stops the router early.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_ODB)] 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The placement estimate comes first, so that nets made by the repair get an estimated wire of
# their own (EST-0027 otherwise).
estimate_parasitics -placement
proc read_extraction {odb} {
  set spef $::env(OBJECTS_DIR)/eco.spef
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
    -threads $::env(NUM_CORES) $::env(TOP_FLOW)/../scripts/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_extraction $::env(ECO_ODB)
set slew [sta::max_slew_violation_count]
set load [sta::max_capacitance_violation_count]
puts [format "routed: setup %.1f ps, hold %.1f ps, %d slew and %d load violations" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $slew $load]

# The margin is read on the extraction itself, so it covers only the difference between this
# extraction and sign-off's.
set margin 10
# The count is taken under a design limit of 320 ps less the margin, and the limit is then set
# back to 320 ps, the library's default_max_transition, which every pin here carries.
set_max_transition [expr {320.0 * (100 - $margin) / 100}] [current_design]
set near [sta::max_slew_violation_count]
set_max_transition 320.0 [current_design]
puts "ECO: $near pins within $margin% of their slew limit"

# The mean clock arrival and the port budgets' reference registers come from the procedures
# that the committed SDC sources; the SDC written after the tree holds only their results.
source /opt/signoff/sdc.tcl
source $::env(TOP_FLOW)/port_clock.tcl
set port_registers [qos_port_registers]
puts "ECO: [dict size $port_registers] port registers"

# A cell's place and footprint; a threshold swap keeps both, and no wire changes.
proc footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} name
  return [list $name [$inst getLocation]]
}
# A net's pins as sorted instance and pin names.
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
# Every placed cell is locked, so that only the new buffers are legalised.
foreach inst [$block getInsts] {
  set before([$inst getName]) [footprint $inst]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}
global_route -start_incremental

# SLEW
if {$near > 0 || $load > 0} {
  repair_design -slew_margin $margin -cap_margin $margin -verbose
}

# PORT REGISTER CLOCKS
# Port registers later than the mean by more than the limit less 4 ps, at either corner. The
# moves change clock nets through the database after the repair: repair_design stops with
# EST-0104 (inconsistent parasitics state) once a pin has been moved that way.
set clock_changes 0
foreach clock [all_clocks] {
  incr clock_changes [qos_port_clock_mend [get_property $clock name] $port_registers 4]
}

if {$near == 0 && $load == 0 && $clock_changes == 0} {
  puts "ECO: no pin within $margin% of its slew limit and no port register clock to mend, database passed on"
  file copy -force $::env(ECO_ODB) $::env(RESULTS_DIR)/5_2_route.odb
  exit
}
detailed_placement
foreach inst $locked {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# A net is routed again when its pins changed or one of its cells is new, moved or resized
# (a threshold swap keeps the footprint).
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [footprint $inst]} {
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
puts "ECO: [llength $moved] cells new, moved or resized, [dict size $reroute] nets changed"
# ECO_ROUTE=all (the default) removes every signal wire and routes the whole top again on the
# guides, as the partition's ECO does: with the other wires kept (ECO_ROUTE=changed, run 034)
# the router stood at 1,055 markers after nine passes.
set route_all [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE) eq "all"}]
if {!$route_all && $::env(ECO_ROUTE) ne "changed"} {
  error "ECO: ECO_ROUTE is '$::env(ECO_ROUTE)', not all or changed"
}
# The guides of the nets that keep their wires are set aside, so that a net can be routed again
# on them if the router needs it (below).
set kept_guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {$route_all || [dict exists $reroute [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  } else {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
        [$box yMax] [$guide isCongested]]
    }
    dict set kept_guides [$net getName] $guides
    $net clearGuides
  }
}
global_connect

# DETAILED ROUTE
# With ECO_ROUTE=changed the router may rip up a net that kept its wires, and then stop with
# DRT-1231 on one of its pins (no access point), as run 034 did on a scan-enable net in u_slice2
# fifteen minutes into the first pass. Such a net loses its wires, gets its guides
# back, and the route starts again, up to five times; the pins are read from this run's log.
set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
# ECO_DRT_END_ITER stops the router early, for a look at its markers.
set end_iter [expr {[info exists ::env(ECO_DRT_END_ITER)] ? $::env(ECO_DRT_END_ITER) : 64}]
set opened {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $end_iter -verbose 1} error]} {
    break
  }
  if {$route_all} {
    error "ECO: detailed route of the whole top stopped ($error)"
  }
  set file [open $log r]
  set text [read $file]
  close $file
  set nets {}
  foreach {line pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO: no instance for the pin $pin_name named by DRT-1231"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: no net on the pin $pin_name named by DRT-1231"
    }
    set net [$iterm getNet]
    if {[lsearch -exact $opened [$net getName]] < 0 && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  if {![llength $nets] || $attempt >= 5} {
    error "ECO: detailed route stopped ($error) with no new DRT-1231 net to open, attempt $attempt"
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [dict get $kept_guides [$net getName]] {
      lassign $guide layer via_layer x0 y0 x1 y1 congested
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
    lappend opened [$net getName]
  }
  puts "ECO: detailed route attempt $attempt stopped with DRT-1231; [llength $nets] nets lose their wires and are routed again: [join [lmap net $nets {$net getName}] {, }]"
}
puts "ECO: detailed route done in $attempt attempts, [llength $opened] nets opened for DRT-1231"
check_antennas

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
read_extraction $::env(RESULTS_DIR)/5_2_route.odb
foreach clock [all_clocks] {
  qos_port_clock_mend [get_property $clock name] $port_registers 4 report
}
puts [format "after the ECO: setup %.1f ps, hold %.1f ps, %d slew and %d load violations" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
