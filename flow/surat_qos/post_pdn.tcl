set block [ord::get_db_block]

# M7 OVER THE PARTITIONS
# Top signals stay off M7 over each partition, so that M7 there holds only the via stacks down
# to the partitions' M6 supply pins.
set m7 [[ord::get_db_tech] findLayer M7]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qos_part"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

source $::env(TOP_FLOW)/bump_map.tcl
