source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FIT_ODB) $::env(FIT_SDC)
set_propagated_clock [all_clocks]
set scene [sta::find_scene slow]
set sample_size [expr {[info exists ::env(FIT_SAMPLE)] ? $::env(FIT_SAMPLE) : 300}]

# Pins over their max slew at the slow corner, as pin and slew. A line of the report that is
# neither a header nor a pin row stops the script.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit *Slew *Slack" $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      error "wire_rc_fit: cannot read slew report line '$line'"
    }
    dict set pins $pin $slew
  }
  return $pins
}

# Wire cap (fF), worst delay from the driver to a load (ps), driver slew and worst pin slew (ps)
# of one net. The delay is empty when the net carries no arrival.
proc net_figures {net} {
  global scene
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] != 1} {
    error "wire_rc_fit: net [get_full_name $net] has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  set driver_slew [get_property $driver slew_max]
  set worst $driver_slew
  set far ""
  foreach load [sta::net_load_pins $net] {
    set slew [get_property $load slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
    foreach edge {rise fall} {
      set from [get_property $driver arrival_max_$edge]
      set to [get_property $load arrival_max_$edge]
      if {[string is double -strict $from] && [string is double -strict $to]
          && abs($from) < 1e6 && abs($to) < 1e6} {
        set delay [expr {$to - $from}]
        if {$far eq "" || $delay > $far} {
          set far $delay
        }
      }
    }
  }
  set cap [expr {[$net wire_capacitance $scene max] * 1e15}]
  return [list $cap $far $driver_slew $worst]
}

proc collect {source nets} {
  global figures
  foreach name $nets {
    set figures($source,$name) [net_figures [get_nets $name]]
  }
}

# Mean, median and RMS of estimate minus extraction, and the ratio of their sums, for one figure
# (0 cap, 1 delay, 2 driver slew, 3 worst slew).
proc residuals {source nets index} {
  global figures
  set diffs {}
  set sum_estimate 0.0
  set sum_extracted 0.0
  foreach name $nets {
    set estimate [lindex $figures($source,$name) $index]
    set extracted [lindex $figures(extracted,$name) $index]
    if {$estimate eq "" || $extracted eq ""} {
      continue
    }
    lappend diffs [expr {$estimate - $extracted}]
    set sum_estimate [expr {$sum_estimate + $estimate}]
    set sum_extracted [expr {$sum_extracted + $extracted}]
  }
  set count [llength $diffs]
  if {$count == 0} {
    error "wire_rc_fit: no net of $source has figure $index"
  }
  set diffs [lsort -real $diffs]
  set mean [expr {[tcl::mathop::+ {*}$diffs] / $count}]
  set median [lindex $diffs [expr {$count / 2}]]
  set square 0.0
  foreach diff $diffs {
    set square [expr {$square + $diff * $diff}]
  }
  set ratio [expr {$sum_extracted > 0 ? $sum_estimate / $sum_extracted : 0}]
  return [list $count $mean $median [expr {sqrt($square / $count)}] $ratio]
}

proc report_residuals {source} {
  global violator_nets sample_nets
  foreach {set nets} [list violators $violator_nets sample $sample_nets] {
    foreach index {0 1 2 3} label {"wire cap (fF)" "far delay (ps)" "driver slew (ps)" "worst slew (ps)"} {
      lassign [residuals $source $nets $index] count mean median rms ratio
      puts [format "  %-15s %-10s %-17s %5d nets  mean %+8.2f  median %+8.2f  rms %7.2f  sum ratio %.3f" \
        $source $set $label $count $mean $median $rms $ratio]
    }
  }
}

# Violating pins and nets that the estimate also finds, and those that it misses or adds.
proc compare_pins {label pins} {
  global extracted_pins extracted_nets
  set both 0
  foreach pin [dict keys $pins] {
    if {[dict exists $extracted_pins $pin]} {
      incr both
    }
  }
  set nets [nets_of $pins]
  set nets_both 0
  foreach net $nets {
    if {[lsearch -sorted $extracted_nets $net] >= 0} {
      incr nets_both
    }
  }
  puts [format "%-31s %5d pins (%5d in all corners), %5d extracted among them, %5d missed | %4d nets, %4d extracted among them, %4d missed" \
    $label [dict size $pins] [sta::max_slew_violation_count] $both [expr {[dict size $extracted_pins] - $both}] \
    [llength $nets] $nets_both [expr {[llength $extracted_nets] - $nets_both}]]
}

proc nets_of {pins} {
  set nets {}
  foreach name [dict keys $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "wire_rc_fit: violating pin $name not found"
    }
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  return [lsort [dict keys $nets]]
}

# EXTRACTED PARASITICS
# OpenRCX only warns when a database has no routed wire and then writes no SPEF, so an old SPEF
# is removed first and a missing one stops the script.
define_process_corner -ext_model_index 0 X
set spef $::env(OBJECTS_DIR)/wire_rc_fit.spef
file delete $spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
  error "wire_rc_fit: extraction wrote no parasitics for $::env(FIT_ODB)"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set extracted_pins [slew_violators]
if {[dict size $extracted_pins] == 0} {
  error "wire_rc_fit: the extracted database has no slew violation to fit"
}
set extracted_nets [nets_of $extracted_pins]
set violator_nets $extracted_nets

# SAMPLE
# Other signal nets, drawn from the leaf drivers with a fixed seed. Clock nets are left out,
# since the estimate gives them the clock wire values.
set candidates {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [sta::net_load_pins $net]] == 0
      || [llength [sta::net_driver_pins $net]] != 1 || [sta::is_clock $pin]} {
    continue
  }
  set name [get_full_name $net]
  if {[lsearch -sorted $violator_nets $name] < 0} {
    dict set candidates $name 1
  }
}
set candidates [dict keys $candidates]
expr {srand(20261)}
set sample_nets {}
while {[llength $sample_nets] < $sample_size && [llength $candidates] > 0} {
  set index [expr {int(rand() * [llength $candidates])}]
  lappend sample_nets [lindex $candidates $index]
  set candidates [lreplace $candidates $index $index]
}
set all_nets [concat $violator_nets $sample_nets]
collect extracted $all_nets
compare_pins "extracted" $extracted_pins
puts "extracted: [llength $violator_nets] violating nets, [llength $sample_nets] sample nets"

# PLATFORM ESTIMATES
set wire_resistance [expr {[est::wire_signal_resistance $scene] * 1e-9}]
set wire_capacitance [expr {[est::wire_signal_capacitance $scene] * 1e9}]
set tech [ord::get_db_tech]
set layers {M1 M2 M3 M4 M5 M6 M7}
set vias {V1 V2 V3 V4 V5 V6 V7 V8}
foreach name $layers {
  set layer [$tech findLayer $name]
  set layer_resistance($name) [expr {[est::layer_resistance $layer $scene] * 1e-9}]
  set layer_capacitance($name) [expr {[est::layer_capacitance $layer $scene] * 1e9}]
}
foreach name $vias {
  set via_resistance($name) [expr {[est::layer_resistance [$tech findLayer $name] $scene] * 1e-3}]
}
puts [format "platform signal wire: %.5g kohm/um, %.5g fF/um" $wire_resistance $wire_capacitance]

estimate_parasitics -placement
set placement_pins [slew_violators]
compare_pins "placement, platform values" $placement_pins
collect placement $all_nets
collect placement_platform $all_nets

estimate_parasitics -global_routing
set routing_pins [slew_violators]
compare_pins "global routing, platform values" $routing_pins
collect routing $all_nets
collect routing_platform $all_nets

puts "residuals, estimate minus extraction:"
report_residuals placement
report_residuals routing

# FIT
# Wire cap is linear in the per-um value, so its scale is the ratio of the sums on the violating
# nets. The resistance scale is then bisected on a log scale until the median worst-pin slew of
# those nets matches extraction.
proc apply_placement {resistance_scale capacitance_scale} {
  global wire_resistance wire_capacitance
  set_wire_rc -signal -resistance [expr {$wire_resistance * $resistance_scale}] \
    -capacitance [expr {$wire_capacitance * $capacitance_scale}]
  estimate_parasitics -placement
}

proc apply_routing {resistance_scale capacitance_scale} {
  global layers vias layer_resistance layer_capacitance via_resistance
  foreach name $layers {
    set_layer_rc -layer $name -resistance [expr {$layer_resistance($name) * $resistance_scale}] \
      -capacitance [expr {$layer_capacitance($name) * $capacitance_scale}]
  }
  foreach name $vias {
    set_layer_rc -via $name -resistance [expr {$via_resistance($name) * $resistance_scale}]
  }
  estimate_parasitics -global_routing
}

proc fit {source} {
  global violator_nets
  set capacitance_scale [expr {1.0 / [lindex [residuals $source $violator_nets 0] 4]}]
  set low 0.125
  set high 8.0
  foreach bound [list $low $high] {
    apply_$source $bound $capacitance_scale
    collect $source $violator_nets
    lappend medians [lindex [residuals $source $violator_nets 3] 2]
  }
  if {[lindex $medians 0] > 0 || [lindex $medians 1] < 0} {
    error "wire_rc_fit: $source slew median is not bracketed by resistance scales $low to $high ($medians)"
  }
  for {set step 0} {$step < 10} {incr step} {
    set middle [expr {sqrt($low * $high)}]
    apply_$source $middle $capacitance_scale
    collect $source $violator_nets
    set median [lindex [residuals $source $violator_nets 3] 2]
    puts [format "  %s: resistance x%.3f, capacitance x%.3f, worst slew median %+.2f ps" \
      $source $middle $capacitance_scale $median]
    if {$median > 0} {
      set high $middle
    } else {
      set low $middle
    }
  }
  return [list [expr {sqrt($low * $high)}] $capacitance_scale]
}

puts "fit on the violating nets:"
lassign [fit placement] placement_r placement_c
lassign [fit routing] routing_r routing_c

# FITTED ESTIMATES
# Each estimate is counted with its fitted values while the other keeps the platform's.
apply_routing 1.0 1.0
apply_placement $placement_r $placement_c
set placement_fit_pins [slew_violators]
compare_pins "placement, fitted" $placement_fit_pins
collect placement $all_nets

apply_placement 1.0 1.0
apply_routing $routing_r $routing_c
set routing_fit_pins [slew_violators]
compare_pins "global routing, fitted" $routing_fit_pins
collect routing $all_nets

puts "residuals with fitted values, estimate minus extraction:"
report_residuals placement
report_residuals routing

# PER-NET TABLE
# Figures at SS for the extraction, each estimate with the platform's values and with the fitted ones.
set table [open $::env(REPORTS_DIR)/wire_rc_fit.txt w]
set columns {set net driver cell loads}
foreach figure {cap delay slew} {
  foreach source {ext pl gr pl_fit gr_fit} {
    lappend columns ${figure}_$source
  }
}
puts $table [join $columns " "]
foreach {set nets} [list violator $violator_nets sample $sample_nets] {
  foreach name $nets {
    set net [get_nets $name]
    set driver [lindex [sta::net_driver_pins $net] 0]
    set cell [expr {[$driver is_top_level_port] ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
    set row [list $set $name [get_full_name $driver] $cell [llength [sta::net_load_pins $net]]]
    foreach index {0 1 3} {
      foreach source {extracted placement_platform routing_platform placement routing} {
        set value [lindex $figures($source,$name) $index]
        lappend row [expr {$value eq "" ? "-" : [format %.2f $value]}]
      }
    }
    puts $table [join $row " "]
  }
}
close $table

# FLOW VALUES
puts "fitted values:"
puts [format "  set_wire_rc -signal -resistance %.5g -capacitance %.5g  (x%.3f, x%.3f)" \
  [expr {$wire_resistance * $placement_r}] [expr {$wire_capacitance * $placement_c}] $placement_r $placement_c]
foreach name $layers {
  puts [format "  set_layer_rc -layer %s -resistance %.5g -capacitance %.5g" $name \
    [expr {$layer_resistance($name) * $routing_r}] [expr {$layer_capacitance($name) * $routing_c}]]
}
foreach name $vias {
  puts [format "  set_layer_rc -via %s -resistance %.5g" $name [expr {$via_resistance($name) * $routing_r}]]
}
puts [format "  (layers and vias x%.3f in resistance, layers x%.3f in capacitance)" $routing_r $routing_c]
