source $::env(PLATFORM_DIR)/setRC.tcl

# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, which stops power-grid analysis (PSM-0021).
# The values are the extraction rules' sheet figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# DERATES
# write_sdc drops set_timing_derate, so each stage takes the derates again from the SDC itself.
set sdc_channel [open $::env(TOP_SDC)]
foreach sdc_line [split [read $sdc_channel] \n] {
  if {[regexp {^\s*set_timing_derate\s} $sdc_line]} {
    eval $sdc_line
  }
}
close $sdc_channel

# CLOCK WIRES
# The tree is routed on M5 and up, so clock estimates take M5 rather than the platform's
# average of 51 ohm/um.
set_wire_rc -clock -layer M5
