# FENCES
# The ring stages and the shared units now stand in their fences. The fences go before
# legalization, because check_placement fails on a region where the rows do not start at the
# core's lower edge.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
source $::env(TOP_FLOW)/scan_chains.tcl

# SUPPLIES
# Buffers that timing-driven placement added join VDD and VSS here.
global_connect
