# SCAN CHAINS
source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]

# SUPPLIES
# Buffers that timing-driven placement added join VDD and VSS here.
global_connect
