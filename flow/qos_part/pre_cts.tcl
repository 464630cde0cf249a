# CLOCK WIRE ESTIMATE
# The platform's clock estimate is 51 ohm/um, while the tree is routed on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked apart from the
# registers. Their clock pins leave the net here and join the register tree after it is built.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && $net in $clock_nets} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins off the clock net: [llength $::sram_clock_pins]"
if {[llength $::sram_clock_pins] == 0} {
  error "no SRAM clock pin found"
}
