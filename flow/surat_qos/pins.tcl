source $::env(TOP_FLOW)/plan.tcl

set block [ord::get_db_block]
set plan [top_plan {*}[lef_size $::env(PART_LEF) qos_part]]
set die_w [dict get $plan die_w]
set die_h [dict get $plan die_h]
set middle [expr {$die_w / 2.0}]
set test_x0 [expr {$middle - 20.0}]
set test_x1 [expr {$middle + 20.0}]

proc ports_matching {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return $names
}

# CLOCKS AND RESETS
place_pin -pin_name lclk -layer M5 -location [list $middle $die_h] -pin_size {0.024 0.3} -force_to_die_boundary
set_io_pin_constraint -pin_names {rclk rrst_n} \
  -region left:[dict get $plan band_y1]-[expr {[dict get $plan band_y1] + 10.0}]

# NOC PORTS AND PARTITION SCAN CHAINS
# Module k's NoC pins stand above partition k, clear of the test pins in the middle. So do
# the ends of partition k's eight scan chains, which run straight into its north edge. In the
# middle they cost chain 0 a 400 um wire in one functional cycle.
foreach k {0 1 2 3} x [dict get $plan part_x] {
  set x0 $x
  set x1 [expr {$x + [dict get $plan part_w]}]
  if {$x1 > $test_x0 && $x0 < $test_x0} {
    set x1 [expr {$test_x0 - 1.0}]
  }
  if {$x0 < $test_x1 && $x1 > $test_x1} {
    set x0 [expr {$test_x1 + 1.0}]
  }
  set chain_ports {}
  for {set chain [expr {8 * $k}]} {$chain < 8 * $k + 8} {incr chain} {
    lappend chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set_io_pin_constraint -pin_names [concat [ports_matching $block noc${k}_*] $chain_ports] -region top:$x0-$x1
}

# RING
# 513 pins a side share the band's M4 and M6 tracks.
set band [dict get $plan band_y0]-[dict get $plan band_y1]
set_io_pin_constraint -pin_names [ports_matching $block ring_in*] -region left:$band
set_io_pin_constraint -pin_names [ports_matching $block ring_out*] -region right:$band

# TEST
set test_ports [concat lrst_n test_mode scan_en bist_start bist_done [ports_matching $block bist_fail*] \
  {scan_in[32]} {scan_in[33]}]
set_io_pin_constraint -pin_names $test_ports -region top:$test_x0-$test_x1

# TOP SCAN CHAINS
# The two lclk chains start in the middle and end at the west and east ends of the strip
# (scan_chains.tcl), and each rclk chain stays in its ring column, so no chain end crosses the
# die in a functional cycle.
set_io_pin_constraint -pin_names {scan_out[32]} -region top:2.0-5.0
set_io_pin_constraint -pin_names {scan_out[33]} -region top:[expr {$die_w - 5.0}]-[expr {$die_w - 2.0}]
foreach chain {34 35} column_x [dict get $plan ring_x] {
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region top:[expr {$column_x - 12.0}]-[expr {$column_x + 12.0}]
}
