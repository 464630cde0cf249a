set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set label "reset paths $mode"

proc stop {message} {
  puts "FAIL: $::mode: $message"
  exit 1
}

# sta's own with_output_to_variable drops an error in its body, so output is taken with this one.
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    stop $result
  }
  return $text
}

# INPUTS
if {$mode ni {func shift}} {
  stop "MODE is '$mode', not func or shift"
}
foreach name {NETLIST PART_LIB SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name [expr {[info exists ::env($name)] ? $::env($name) : {}}] is missing"
  }
}

# LIBERTY OF THE SLOW CORNER
# The cell files are those that the top flow reads at SS (LVT and RVT), and the partition is
# its own slow view, so a partition pin with a check is an endpoint like any flop.
set families {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {LVT RVT} {
  foreach {family suffix} $families {
    set lib $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_$suffix
    if {![file readable $lib]} {
      stop "no Liberty $lib"
    }
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $::env(PART_LIB)

# NETLIST
read_verilog $::env(NETLIST)
set text [captured { link_design surat_qos }]
if {[regexp -line {^Warning.*$} $text line]} {
  stop "link: $line"
}
foreach partition {u_part0 u_part1 u_part2 u_part3} {
  set cell [get_cells -quiet $partition]
  if {$cell eq "" || [get_property $cell ref_name] ne "qos_part" || [get_property $cell is_hierarchical]} {
    stop "$partition is not bound to the partition's Liberty view"
  }
}
puts "$label: [llength [get_cells -hierarchical *]] instances linked from $::env(NETLIST)"

# CONSTRAINTS
# Path exceptions are dropped while the SDC is read, because a false path hides its endpoints
# from the search even with -unconstrained. What a pin reaches is then set by case analysis and
# disabled arcs alone.
set exceptions 0
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
  rename $command ${command}_as_read
  proc $command {args} {
    incr ::exceptions
  }
}
set text [captured { read_sdc $::env(SDC) }]
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
  rename $command {}
  rename ${command}_as_read $command
}
if {[regexp -line {^Warning.*$} $text line]} {
  stop "the SDC does not read cleanly: $line"
}
puts "$label: $::env(SDC) read, $exceptions path exceptions set aside"

# FIRST SYNCHRONIZER STAGES
# The same patterns as the SDC, which match the database's names and a written netlist's.
set first_stage(lrst_n) [get_pins -quiet u_reset/u_lclk_sync/sync_stage*0*/D]
set first_stage(rrst_n) [get_pins -quiet u_reset/u_rclk_sync/sync_stage*0*/D]
foreach port {lrst_n rrst_n} {
  if {[llength $first_stage($port)] != 1} {
    stop "[llength $first_stage($port)] first synchronizer stages found for $port, not one"
  }
  set first_stage($port) [get_full_name $first_stage($port)]
}

# ENDPOINTS OF EACH RESET PIN
# Every endpoint with a path from the pin, one path each, constrained or not. A search that
# fills its limit may have missed some, so it fails.
set limit 100000
set faults 0
foreach port {lrst_n rrst_n} {
  set ends [find_timing_paths -from [get_ports $port] -unconstrained -path_delay max \
    -group_path_count $limit -endpoint_path_count 1]
  if {[llength $ends] >= $limit} {
    stop "$port: the search returned $limit paths, its limit"
  }
  set reached [dict create]
  foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne ""} {
      dict set reached $name "output port"
    } else {
      dict set reached $name [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  set count [dict size $reached]
  puts "$label: $port reaches $count endpoints"
  if {![dict exists $reached $first_stage($port)]} {
    puts "FAIL: $mode: $port does not reach its synchronizer's first stage $first_stage($port)"
    incr faults
  }
  set others [dict remove $reached $first_stage($port)]

  if {$mode eq "func"} {
    if {[dict size $others]} {
      puts "FAIL: $mode: $port reaches [dict size $others] endpoints beyond its synchronizer's first stage"
      dict for {name kind} $others {
        puts "FAIL: $mode: $port reaches $name ($kind)"
      }
      incr faults
    } else {
      puts "$label: $port reaches only $first_stage($port)"
    }
  } else {
    puts "$label: $port reaches [dict size $others] endpoints beside its synchronizer's first stage"
    set shown 0
    dict for {name kind} $others {
      if {[incr shown] > 20} {
        puts "$label: $port reaches [expr {[dict size $others] - 20}] more, not listed"
        break
      }
      puts "$label: $port reaches $name ($kind)"
    }
  }
}

if {$faults} {
  puts "$label: $faults faults"
  exit 1
}
puts "$label: done"
