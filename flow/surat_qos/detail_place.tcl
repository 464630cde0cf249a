# SETUP REPAIR BEFORE THE TREE
# The tree is built on the placement that this repair leaves. Without it the broker's visit
# pipeline missed by 509 ps after placement, and one round of sizing and buffering here took
# it to a few ps.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_connect
