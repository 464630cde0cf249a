source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(GATE_ODB)
set block [ord::get_db_block]
set faults 0

# CONSTRAINTS
# Read as sign-off reads them, with the SDC's own case analysis. check_setup only prints, so its
# report is read back: any line in it is a fault. GATE_CHECKS can narrow the checks.
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $::env(GATE_SDC)
set report $::env(OBJECTS_DIR)/gate_check_setup.txt
check_setup -verbose {*}$::env(GATE_CHECKS) > $report
set channel [open $report]
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne ""} {
    puts "gate: $line"
    incr faults
  }
}
close $channel

# SUPPLIES
# Every supply pin of every instance is on VDD or VSS, and each grid is one connected piece.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "gate: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr faults
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "gate: $net grid is not connected ($message)"
    incr faults
  }
}

# MACROS AND TAPS
# Only the fixed cells are legal this early, so the others are removed from this session's copy
# before check_placement judges macros, taps and end caps.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isFixed]} {
      puts "gate: macro [$inst getName] is not fixed"
      incr faults
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "gate: macro [$inst getName] lies outside the core"
      incr faults
    }
  } elseif {![$inst isFixed]} {
    odb::dbInst_destroy $inst
  }
}
if {[catch {check_placement -verbose} message]} {
  puts "gate: check_placement failed on macros and taps ($message)"
  incr faults
}

if {$faults} {
  utl::error FLW 931 "$faults faults in [file tail $::env(GATE_ODB)] with [file tail $::env(GATE_SDC)]"
}
utl::info FLW 932 "[file tail $::env(GATE_ODB)] passes with [file tail $::env(GATE_SDC)]"
