# STATISTICS MACROS OFF THE TREE
# The tree builder would give the macros a tree of their own, clocked well before the flops
# around them, and hold repair would pay for it on every address and data pin. Their clock
# pins leave the net here and join a leaf of the register tree after it (post_cts.tcl). Each
# macro remembers the flops that share its clock net.
set block [ord::get_db_block]
set ::stats_macro_peers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  set peers {}
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend peers [[$iterm getInst] getName]
    }
  }
  if {![llength $peers]} {
    utl::error FLW 941 "[$inst getName] shares its clock net [$clock_net getName] with no flop"
  }
  dict set ::stats_macro_peers [$inst getName] $peers
  $clock_pin disconnect
  utl::info FLW 942 "[$inst getName]: clock pin off [$clock_net getName], [llength $peers] flops on that net"
}
