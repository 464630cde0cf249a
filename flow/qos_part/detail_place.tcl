# SUPPLIES
# Buffers that repair_design added join VDD and VSS here.
global_connect
