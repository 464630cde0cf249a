set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set label "$corner $mode"

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

# sta's own with_output_to_variable runs its body in a scope of its own and drops any error, so
# output is taken with this one, which stops on an error.
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    stop "$::label: $result"
  }
  return $text
}

# INPUTS
foreach name {TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF SDC PART_SDC PART_REPORT REPORT_DIR} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$label: $name [expr {[info exists ::env($name)] ? $::env($name) : {}}] is missing"
  }
}
if {$::env(CLOCKS) ni {propagated ideal}} {
  stop "$label: CLOCKS is '$::env(CLOCKS)', not propagated or ideal"
}
set_cmd_units -time ps -capacitance fF

# PARTITION SDC
# Only the top's SDC is read on the flat design, so an exception in the partition's own SDC
# would be lost without a word. Such a file stops the check until this script applies it.
# The branch that the flow alone takes (FLOW_SCAN_FREE set) is skipped, as sign-off skips it.
set file [open $::env(PART_SDC)]
set number 0
set branch none
foreach line [split [read $file] \n] {
  incr number
  if {[regexp {^if \{!\[info exists ::env\(FLOW_SCAN_FREE\)\]\} \{} $line]} {
    set branch signoff
  } elseif {$branch eq "signoff" && [regexp {^\} else \{} $line]} {
    set branch flow
  } elseif {$branch ne "none" && [regexp {^\}} $line]} {
    set branch none
  }
  if {$branch ne "flow" && [regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups|create_generated_clock|set_data_check|set_clock_latency)\M} $line -> command]} {
    stop "$label: the partition's SDC line $number holds $command, which the flat run does not apply"
  }
}
close $file

# LIBERTY OF THIS CORNER ONLY
# With several corners in one session, generated and propagated latencies mix the corners. The
# files are the ones the flow reads (the platform also ships a newer SIMPLE_RVT_FF, left out).
set families {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  foreach {family suffix} $families {
    set lib $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$suffix
    if {![file readable $lib]} {
      stop "$label: no Liberty $lib"
    }
    read_liberty $lib
  }
}
# The SRAM views are typical only and serve every corner.
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# BOTH LEVELS
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
set text [captured { link_design surat_qos }]
if {[regexp -line {^Warning.*$} $text line]} {
  stop "$label: link: $line"
}
set partitions {u_part0 u_part1 u_part2 u_part3}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {$cell eq "" || [get_property $cell ref_name] ne "qos_part" || ![get_property $cell is_hierarchical]} {
    stop "$label: $partition is not bound to the partition's netlist"
  }
}
puts "$label: [llength [get_cells -hierarchical *]] instances linked"

# PARASITICS
# Each level's SPEF goes on its own instances. A name that the SPEF has and the netlist lacks
# means the two files come from different databases.
set text [captured {
  read_spef $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(PART_SPEF)
  }
}]
if {[regexp -line {^Warning.*$} $text line]} {
  stop "$label: read_spef: $line"
}

# Every driver with a load must be annotated. Unread outputs (adder carries, the tree's dummy
# loads) have no net and no parasitics, so they are counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  stop "$label: report_parasitic_annotation gave no counts"
}
set missing {}
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  # A top port's net has the port's name. sta gives an unconnected pin the net NULL.
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    stop "$label: report_parasitic_annotation line not understood: $line"
  }
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
puts "$label: [llength $missing] loaded drivers unannotated, [expr {$unannotated - [llength $missing]}] unread outputs, $partial partly annotated"
if {[llength $missing] || $partial} {
  stop "$label: parasitics miss [llength $missing] loaded drivers ([lrange $missing 0 2]) and partly miss $partial"
}

# CONSTRAINTS
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}

# The flat netlist keeps the escaped names of the database, so a bracket is two characters in
# sta (sync_stage\[0\]) and a '?' of the SDC no longer matches it. While the SDC is read, a
# pattern that finds nothing is tried again with every '?' standing for two characters, and
# each such match is printed.
foreach command {get_pins get_cells} {
  rename $command ${command}_as_read
  proc $command {args} [string map [list COMMAND $command] {
    set pattern [lindex $args end]
    set found [COMMAND_as_read -quiet {*}$args]
    if {![llength $found] && [string first ? $pattern] >= 0} {
      set found [COMMAND_as_read -quiet {*}[lrange $args 0 end-1] [string map {? ??} $pattern]]
      puts "$::label: COMMAND $pattern matched [llength $found] escaped names"
    }
    if {![llength $found]} {
      return [COMMAND_as_read {*}$args]
    }
    return $found
  }]
}
# Port budgets count from the mean clock arrival at the top's registers. Sign-off takes each
# partition as a macro, which the SDC helper leaves out of that mean, while here its registers
# are plain ones: counted in, they moved the reference pin into u_part2 and cost the RX inputs
# 31 ps of setup at SS (run 029). While the SDC is read, all_registers leaves out what lies inside a partition.
set ::registers_left_out $partitions
rename ::sta::all_registers ::sta::all_registers_as_read
proc ::sta::all_registers {args} {
  set found {}
  foreach object [::sta::all_registers_as_read {*}$args] {
    if {[lindex [split [get_full_name $object] /] 0] ni $::registers_left_out} {
      lappend found $object
    }
  }
  return $found
}
set text [captured { read_sdc $::env(SDC) }]
rename ::sta::all_registers {}
rename ::sta::all_registers_as_read ::sta::all_registers
foreach command {get_pins get_cells} {
  rename $command {}
  rename ${command}_as_read $command
}
if {[regexp -line {^Warning.*$} $text line]} {
  stop "$label: the SDC does not read cleanly on the flat netlist: $line"
}
foreach name [lsort [array names ::clock_arrival::chosen]] {
  set pin [lindex [split $name ,] 1]
  puts "$label: budgets of [lindex [split $name ,] 0] count from $pin"
  if {[lindex [split $pin /] 0] in $partitions} {
    stop "$label: the reference pin $pin lies inside a partition"
  }
}
# Only the top's SDC is read, so the partition's typical-only SRAM views get the same 10%
# derates here that the partition's own SDC gives them.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  puts "$label: note: clocks are ideal, since a level has no clock tree yet"
}

# SLACK
set faults 0
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    puts "FAIL: $label: no constrained $check path"
    incr faults
    continue
  }
  puts [format "%s %s: WNS %.1f ps, TNS %.1f ps" $label $check $worst $total]
  if {$worst < 0} {
    puts [format "FAIL: %s: %s slack %.1f ps" $label $check $worst]
    incr faults
  }
}
set report $::env(REPORT_DIR)/$corner.$mode.worst.rpt
report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report

# PATHS ACROSS THE BOUNDARY
# A path crosses when it passes a pin of a partition instance, so paths that stay inside one
# partition are left out here.
set boundary [get_pins [lmap partition $partitions {string cat $partition /*}]]
set report $::env(REPORT_DIR)/$corner.$mode.boundary.rpt
file delete $report
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 5 -sort_by_slack]
  if {![llength $ends]} {
    puts "FAIL: $label: no $check path crosses a partition boundary"
    incr faults
    continue
  }
  foreach end $ends {
    puts [format "%s %s across: %7.1f ps  %s -> %s" $label $check [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  report_checks -through $boundary -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $report
}

# HOLD INSIDE THE PARTITIONS
# Register to register within one partition, against the partition's own sign-off figure. The
# two should differ by a few ps only, since the partition's clock arrives here through the top's
# tree. The difference is printed and is no pass rule.
foreach register [all_registers -cells] {
  set partition [lindex [split [get_full_name $register] /] 0]
  if {$partition in $partitions} {
    dict lappend own_registers $partition $register
  }
}
set inside {}
foreach partition $partitions {
  if {![dict exists $own_registers $partition]} {
    stop "$label: $partition holds no register"
  }
  set own [dict get $own_registers $partition]
  foreach path [find_timing_paths -from $own -to $own -path_delay min -group_path_count 1] {
    set slack [get_property $path slack]
    if {$inside eq "" || $slack < $inside} {
      set inside $slack
      set where "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
}
if {$inside eq ""} {
  stop "$label: no hold path from register to register inside a partition"
}
puts [format "%s hold inside the partitions %.1f ps (%s)" $label $inside $where]

package require json
set file [open $::env(PART_REPORT)]
set signoff [json::json2dict [read $file]]
close $file
set key hold_slack_${mode}_${corner}_ns
set alone {}
foreach {name value} [dict get $signoff figures] {
  if {$name eq $key} {
    set alone [expr {1000.0 * $value}]
  }
}
if {$alone eq ""} {
  stop "$label: the partition's sign-off report $::env(PART_REPORT) has no figure $key"
}
puts [format "%s hold inside the partition alone %.1f ps in %s, flat minus alone %.1f ps" \
  $label $alone $::env(PART_REPORT) [expr {$inside - $alone}]]
if {$::env(CLOCKS) eq "ideal"} {
  puts "$label: note: with ideal clocks the flat figure has no skew, so it does not compare with the partition's own"
}

if {$faults} {
  puts "flat timing $label: $faults faults"
  exit 1
}
puts "flat timing $label: no negative slack"
