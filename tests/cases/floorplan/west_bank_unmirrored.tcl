# expect: not mirrored (MY)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$inst getOrient] eq "MY"} {
    set west $inst
  }
}
lassign [$west getLocation] x y
$west setPlacementStatus PLACED
$west setOrient R0
$west setLocation $x $y
$west setPlacementStatus FIRM
