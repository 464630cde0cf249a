set out $::env(OUT)
set faults 0

proc fault {message} {
  global faults
  puts "FAIL: $message"
  incr faults
}

# NETLIST
# The chains are traced on the netlist file that the simulation reads, not on a database.
foreach lef $::env(LEFS) {
  if {![file exists $lef]} {
    puts "SCAN TRACE FAIL: no LEF $lef"
    exit 1
  }
  read_lef $lef
}
if {![file exists $::env(NETLIST)]} {
  puts "SCAN TRACE FAIL: no netlist $::env(NETLIST)"
  exit 1
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]

# PARTITION CHAINS
# At the top a chain enters a partition at its scan_in pin and leaves at the scan_out pin of the
# same bit, with the length and inversion that the partition's own trace found.
set inner [dict create]
if {[info exists ::env(PART_CHAINS)] && $::env(PART_CHAINS) ne ""} {
  set channel [open $::env(PART_CHAINS)]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 4} {
      lassign $line master bit length parity
      dict set inner $master $bit [list $length $parity]
    } elseif {[string trim $line] ne ""} {
      puts "SCAN TRACE FAIL: unparsed line in $::env(PART_CHAINS): $line"
      exit 1
    }
  }
  close $channel
}

# NEXT STOP
# From a net, through buffers and inverters, to every scan input that it feeds: an SI pin, a
# partition's scan_in pin or a scan_out port. Returns {kind object bit inversion} for each.
proc stops {net} {
  set found {}
  set frontier [list [list $net 0]]
  set seen [dict create]
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry current inversion
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
        lappend found [list port $bterm $bit $inversion]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master_name]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst 0 $inversion]
        }
      } elseif {[$master isBlock]} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
          lappend found [list block $inst $bit $inversion]
        }
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name kind]} {
        set flip [expr {$inversion ^ [string match *INV $kind]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [list [$output getNet] $flip]
          }
        }
      }
    }
  }
  return $found
}

# TRACE
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend chains $bit
  }
}
set chains [lsort -integer $chains]
set on_chain [dict create]
set limit [llength [$block getInsts]]
set table [open $out/chains.txt w]
foreach bit $chains {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  set parity 0
  set flops 0
  set blocks {}
  set ended 0
  if {$net eq "NULL"} {
    fault "scan_in\[$bit\] is not connected"
  }
  while {$net ne "NULL" && $length <= $limit} {
    set found [stops $net]
    if {[llength $found] != 1} {
      if {[llength $found] == 0} {
        fault "chain $bit ends at net [$net getName] after $flops flops, short of scan_out\[$bit\]"
      } else {
        fault "chain $bit: net [$net getName] feeds [llength $found] scan inputs"
      }
      break
    }
    lassign [lindex $found 0] kind object index inversion
    set parity [expr {$parity ^ $inversion}]
    if {$kind eq "port"} {
      if {$index != $bit} {
        fault "chain $bit from scan_in\[$bit\] ends at scan_out\[$index\]"
      } else {
        set ended 1
      }
      break
    }
    if {[dict exists $on_chain [$object getName] $index]} {
      fault "chain $bit reaches [$object getName] again, already on chain [dict get $on_chain [$object getName] $index]"
      break
    }
    dict set on_chain [$object getName] $index $bit
    if {$kind eq "flop"} {
      incr length
      incr flops
      set parity [expr {$parity ^ 1}]
      set net [[$object findITerm QN] getNet]
    } else {
      set master [[$object getMaster] getName]
      if {![dict exists $inner $master $index]} {
        fault "chain $bit enters $master [$object getName] at scan_in\[$index\], which has no traced chain"
        break
      }
      lassign [dict get $inner $master $index] inner_length inner_parity
      incr length $inner_length
      set parity [expr {$parity ^ $inner_parity}]
      lappend blocks "[$object getName]/scan_in\[$index\]"
      set net [[$object findITerm "scan_out\[$index\]"] getNet]
    }
  }
  if {$ended} {
    puts "chain $bit: $length flops ($flops here), parity $parity [join $blocks]"
    puts $table "[$block getName] $bit $length $parity"
  }
}
close $table

# COVERAGE
# Every scan flop, and every chain of every partition, is on exactly one chain.
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      fault "scan flop [$inst getName] is on no chain"
    }
  } elseif {[$master isBlock] && [dict exists $inner [$master getName]]} {
    foreach index [dict keys [dict get $inner [$master getName]]] {
      if {![dict exists $on_chain [$inst getName] $index]} {
        fault "[$inst getName]/scan_in\[$index\] is on no chain"
      }
    }
  } elseif {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
    fault "block [$inst getName] ([$master getName]) has scan pins but no traced chains"
  }
}
puts "[llength $chains] chains, $scan_flops scan flops"
if {[llength $chains] != $::env(CHAINS)} {
  fault "[llength $chains] scan_in bits, $::env(CHAINS) chains expected"
}

# INSTANCE
# Clocks and scan_en come from the bench, test_mode is high, and every other input is unknown,
# so that nothing but the chain can set what reaches scan_out after a shift.
set clocks $::env(CLOCKS)
set ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  if {![dict exists $ports $name] || $bit > [lindex [dict get $ports $name] 1]} {
    dict set ports $name [list [$bterm getIoType] $bit]
  }
}
foreach name [concat $clocks scan_en test_mode] {
  if {![dict exists $ports $name]} {
    fault "[$block getName] has no port $name"
  }
}
set connections {}
dict for {name entry} $ports {
  lassign $entry direction high
  set width [expr {max($high + 1, 1)}]
  if {$name eq "scan_in" || $name eq "scan_out"} {
    lappend connections ".$name\($name\[$high:0\])"
  } elseif {$name in $clocks} {
    lappend connections ".$name\(clock)"
  } elseif {$name eq "scan_en"} {
    lappend connections ".$name\(scan_en)"
  } elseif {$name eq "test_mode"} {
    lappend connections ".$name\(1'b1)"
  } elseif {$direction eq "INPUT"} {
    lappend connections ".$name\({$width{1'bx}})"
  }
}
set channel [open $out/dut.vh w]
puts $channel "localparam CHAINS = [llength $chains];"
puts $channel "[$block getName] dut ("
puts $channel "  [join $connections ",\n  "]"
puts $channel ");"
close $channel

if {$faults} {
  puts "SCAN TRACE FAIL: $faults faults"
  exit 1
}
puts "SCAN TRACE PASS"
