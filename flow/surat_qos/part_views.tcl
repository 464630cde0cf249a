set corner $::env(VIEW_CORNER)
set name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "qos_part"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set flavour [dict get {slow SS typ TT fast FF} $corner]

# LIBERTY OF THIS CORNER ONLY
# With several corners loaded, the fast view gets the slow clock-to-output.
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${flavour}_nldm_*.lib*] {
  if {![string match *_FAKE* $lib]} {
    read_liberty $lib
    set cell_lib $lib
  }
}
read_db $::env(PART_DB)
# A hardened partition inside the top comes with its own view of this corner.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![info exists read([$master getName])]} {
    set lib $platform/lib/NLDM/[$master getName].lib
    if {[info exists ::env(VIEW_BLOCK_DIR)] && [file exists $::env(VIEW_BLOCK_DIR)/[$master getName]_$corner.lib]} {
      set lib $::env(VIEW_BLOCK_DIR)/[$master getName]_$corner.lib
    }
    read_liberty $lib
    set read([$master getName]) 1
  }
}

# CONSTRAINTS WITHOUT A DRIVING CELL
# write_timing_model would count the clock port's driving cell into every arc, so the
# partition's set_driving_cell is skipped while its SDC is read.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

set spef [file rootname $::env(PART_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
# CLOCK LATENCY
# A database from before the tree (stage 3 or earlier) has an unbuffered clock net, whose
# propagated delay would come out as several ns of insertion delay, so its clock stays ideal.
if {[regexp {^([0-9])_} [file tail $::env(PART_DB)] -> stage] && $stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
set view $::env(VIEW_DIR)/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner $view

# INPUT TRANSITION LIMIT
# write_timing_model gives the inputs no max_transition, so the top's repair and sign-off would
# not see the slew at a partition input, where the first cell has the library's limit. Every
# data input gets that limit (default_max_transition of the standard cells, 320 ps).
set file [open $cell_lib rb]
set text [read $file]
close $file
if {[string match *.gz $cell_lib]} {
  set text [zlib gunzip $text]
}
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> limit]} {
  error "part_views: no default_max_transition in $cell_lib"
}
set skipped [list VDD VSS]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped [get_full_name $source]
  }
}
set file [open $view r]
set lines [split [read $file] \n]
close $file
set limited 0
set out {}
foreach line $lines {
  lappend out $line
  if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin_name]} {
    set current $pin_name
  } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && [info exists current]
            && $current ni $skipped} {
    lappend out "${indent}max_transition : $limit;"
    incr limited
  }
}
set file [open $view w]
puts -nonewline $file [join $out \n]
close $file
puts "part_views: max_transition $limit on $limited inputs of $view"
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
