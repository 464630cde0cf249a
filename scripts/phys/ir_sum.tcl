package require json

set limit_pct 3.0
set power_scale 1.25
set rails {VDD VSS}

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    stop "no file $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# LEVEL LIMITS
# ir_drop_pct of a limits file is the level's share at the workload's own power.
proc level_limit {path} {
  set text [read_file $path]
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*$} $text -> pct]} {
    stop "$path sets no ir_drop_pct"
  }
  return $pct
}

# SRAM estimates that sign-off adds to each macro instance
proc macro_estimates {path} {
  set estimates {}
  foreach {-> macro mw} [regexp -all -inline -line {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)\s*$} [read_file $path]] {
    lappend estimates "$macro $mw mW"
  }
  return $estimates
}

# DROP OF EACH RAIL
# Both checks must have run on the level, and every item of the drop check must name a rail
# and give its drop in percent and in mV (drop/VDD: "0.62129 % (at most 0.6), 4.35 mV at ...").
proc level_drops {level path} {
  global rails
  if {[catch {json::json2dict [read_file $path]} report]} {
    stop "$path is not readable JSON: $report"
  }
  if {![dict exists $report top] || [dict get $report top] ne $level} {
    stop "$path is not a sign-off report of $level"
  }
  if {![dict exists $report checks ir] || ![dict exists $report checks power]} {
    stop "$path has no power or ir check, so sign-off did not run them on $level"
  }
  foreach check {power ir} {
    set status [dict get $report checks $check status]
    if {$status ni {pass fail}} {
      stop "$level: sign-off's $check check ended '$status' in $path"
    }
  }
  # Peak power comes from the bench's workload run alone.
  set workload {}
  foreach item [dict get $report checks power items] {
    if {[dict get $item name] eq "total"} {
      regexp {on the run ([^,]+),} [dict get $item text] -> workload
    }
  }
  if {$workload ne "test=workload"} {
    stop "$level: power in $path comes from the run '$workload', not test=workload"
  }
  foreach figure {ir_drop_pct ir_drop_mv power_mw} {
    if {![dict exists $report figures $figure]} {
      stop "$level: no figure $figure in $path"
    }
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    set text [dict get $item text]
    if {![regexp {^drop/(\w+)$} $name -> rail]
        || ![regexp {^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$} $text -> pct limit mv place]} {
      stop "$level: ir item '$name' not understood: $text"
    }
    dict set drops $rail [list $mv $pct $place]
  }
  foreach rail $rails {
    if {![dict exists $drops $rail]} {
      stop "$level: no drop for $rail in $path"
    }
  }
  if {[dict size $drops] != [llength $rails]} {
    stop "$level: rails [dict keys $drops] in $path, expected $rails"
  }

  # The worst rail must be the check's own figure, or the items were read wrongly.
  set worst 0.0
  dict for {rail drop} $drops {
    set worst [expr {max($worst, [lindex $drop 1])}]
  }
  set figure [dict get $report figures ir_drop_pct]
  if {abs($figure - $worst) > 0.001} {
    stop "$level: worst rail reads $worst% but sign-off's ir_drop_pct is $figure%"
  }
  if {$figure <= 0} {
    stop "$level: sign-off reads no drop"
  }
  set supply [expr {[dict get $report figures ir_drop_mv] / $figure * 100.0}]
  puts [format "ir %-9s %.2f mW on %s, supply %.1f mV, from %s" \
    $level [dict get $report figures power_mw] $workload $supply $path]
  dict for {rail drop} $drops {
    lassign $drop mv pct place
    puts [format "ir %-9s %s %.3f%% %.2f mV at %s" $level $rail $pct $mv $place]
  }
  return [list $supply $drops]
}

set part_limit [level_limit $::env(PART_LIMITS)]
set top_limit [level_limit $::env(TOP_LIMITS)]
set share [expr {$limit_pct / $power_scale}]
if {$part_limit + $top_limit > $share + 1e-9} {
  stop "the levels' limits $part_limit% and $top_limit% add to more than $share%"
}

lassign [level_drops qos_part $::env(PART_REPORT)] part_supply part
lassign [level_drops surat_qos $::env(TOP_REPORT)] top_supply top
if {abs($part_supply - $top_supply) > 0.01 * $top_supply} {
  stop [format "the levels' drops are shares of different supplies (%.1f and %.1f mV)" $part_supply $top_supply]
}

# SUM
# Static drop is linear in the load current, so the drop at 1.25 times the workload's power is
# 1.25 times the drop that sign-off computes. The partition's drop is taken from its supply pins,
# where the top's drop ends, so the worst of each adds.
set faults 0
foreach rail $rails {
  lassign [dict get $part $rail] part_mv part_pct
  lassign [dict get $top $rail] top_mv top_pct
  set sum_pct [expr {$part_pct + $top_pct}]
  set peak_pct [expr {$power_scale * $sum_pct}]
  puts [format "ir %s partition %.3f%% (share %.2f%%) and top %.3f%% (share %.2f%%), sum %.3f%%, times %.2f gives %.3f%% (limit %.1f%%)" \
    $rail $part_pct $part_limit $top_pct $top_limit $sum_pct $power_scale $peak_pct $limit_pct]
  if {$peak_pct > $limit_pct} {
    puts [format "FAIL: %s drop %.3f%% at %.2f times the workload's power is over %.1f%%" $rail $peak_pct $power_scale $limit_pct]
    incr faults
  }
}

puts "note: estimate: the SRAM power in both drops is the specification's estimate ([join [concat [macro_estimates $::env(PART_LIMITS)] [macro_estimates $::env(TOP_LIMITS)]] {, }]) added to the macros' typical-only Liberty"
puts "note: estimate: the top's drop carries each partition's power from the partition's own run, so it rests on the same estimates"
if {$faults} {
  exit 1
}
puts "ir: both rails within the limit"
