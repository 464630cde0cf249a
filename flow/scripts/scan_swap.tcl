set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set skip_patterns $::env(SCAN_SKIP)

# PLAIN FLOPS
# Yosys maps every register to DFFHQN (DFFHQx4 is barred), and SDFH has the same QN output. Any
# other plain flop would need logic around it, so it stops the flow.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $skip_patterns {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    utl::error FLW 911 "$name is a $master_name, which has no scan equivalent here"
  }
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]

  # SWAP
  # The new flop keeps the register's name. SI is left open until the chains are stitched
  # after global placement.
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 912 "swapped $swapped flops for SDFHx1, kept [llength $kept] synchronizer stages as plain flops"
foreach name $kept {
  utl::info FLW 913 "not scanned: $name"
}
