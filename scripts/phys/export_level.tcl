set platform $::env(FLOW_HOME)/platforms/asap7

foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*] {
  if {![string match *_FAKE* $lib]} {
    read_liberty $lib
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]

# MACRO VIEWS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set view $platform/lib/NLDM/[$master getName].lib
  if {[$master isBlock] && [file exists $view] && ![info exists read($view)]} {
    read_liberty $view
    set read($view) 1
  }
}

# NETLIST
# Taps, fill and decap have no function and no Liberty arcs, so they stay out, as in sign-off's
# own netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# PARASITICS
# Placement estimates from the platform's layer RC. One file serves both corners, since the kit
# has a single set of rules.
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "export: [file tail $::env(NETLIST)] and [file tail $::env(SPEF)] from [file tail $::env(ODB)]"
