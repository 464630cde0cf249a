# CLOCK LAYERS
# The tree was estimated as M5 wire, so its nets route on M4 to M6.
set_routing_layers -clock M4-M6

# REPAIR MARGINS
# Detailed routing took 1.2 ps of setup and 12 ps of hold from the slack that global routing
# estimated (run 014), so the repair after global routing aims past the flow's margins.
set ::env(SETUP_SLACK_MARGIN) 5
set ::env(HOLD_SLACK_MARGIN) 15

# FANOUT
# Placement buffers drove up to 83 loads of the bank multiplexers, and their slew read 416 ps
# after routing against the 320 ps that global routing had kept them under (run 017). The
# repair after global routing splits such nets. The limit stays in the flow, not in the SDC.
set_max_fanout 32 [current_design]
