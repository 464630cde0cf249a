lassign $argv source top out driven observed
set faults 0

# PORTS OF THE TOP MODULE
# Port declarations are read in both forms: ANSI in the RTL and one per line in a netlist.
set channel [open $source]
set text "\n[read $channel]"
close $channel
if {![regexp -indices "\nmodule\\s+$top\\s*(#\\s*\\(|\\()" $text found]} {
  puts "FAIL: no module $top in $source"
  exit 1
}
set start [lindex $found 0]
set body [string range $text $start [string first "\nendmodule" $text $start]]
set ports {}
foreach line [split $body \n] {
  if {![regexp {^\s*(input|output|inout)\M} $line]} {
    continue
  }
  if {![regexp {^\s*(input|output)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):0\]\s*)?(\w+)\s*[,;]?\s*(?://.*)?$} \
      $line -> direction high name]} {
    puts "FAIL: unparsed port declaration in $top: [string trim $line]"
    exit 1
  }
  if {$high eq ""} {
    set high -1
  }
  lappend ports [list $name $direction $high]
}
if {[llength $ports] == 0} {
  puts "FAIL: no port declarations in module $top"
  exit 1
}

# CONNECTIONS
# Driven inputs come from bench signals of the same name, and every other input is held at 0.
# Observed outputs go to wires of their own name and, bit by bit, to the bus observed.
set names [lmap port $ports {lindex $port 0}]
foreach name [concat $driven $observed] {
  if {$name ni $names} {
    puts "FAIL: $top has no port $name"
    incr faults
  }
}
set connections {}
set declarations {}
set labels {}
set bus {}
foreach port $ports {
  lassign $port name direction high
  set width [expr {max($high + 1, 1)}]
  if {$direction eq "input"} {
    if {$name in $driven} {
      lappend connections ".$name\($name\)"
    } else {
      lappend connections ".$name\({$width{1'b0}}\)"
    }
  } elseif {$name in $observed} {
    lappend declarations [expr {$high < 0 ? "wire $name;" : "wire \[$high:0\] $name;"}]
    lappend connections ".$name\($name\)"
    for {set bit 0} {$bit < $width} {incr bit} {
      set label [expr {$high < 0 ? $name : "$name\[$bit\]"}]
      lappend labels $label
      lappend bus $label
    }
  }
}

set channel [open $out w]
puts $channel "localparam OBSERVED = [llength $labels];"
puts $channel [join $declarations \n]
puts $channel "wire \[OBSERVED-1:0\] observed = {[join [lreverse $bus] {, }]};"
puts $channel "reg \[8*40:1\] observed_name \[0:OBSERVED-1\];"
puts $channel "initial begin"
set index 0
foreach label $labels {
  puts $channel "  observed_name\[$index\] = \"$label\";"
  incr index
}
puts $channel "end"
puts $channel "$top dut ("
puts $channel "  [join $connections ",\n  "]"
puts $channel ");"
close $channel
exit [expr {$faults > 0}]
