source $::env(TOP_FLOW)/bumps.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set die [$block getDieArea]
set bumps [bump_sites [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rows exist in the strip and in the port band under the partitions. Rails join M7 through
# via stacks, so M3 to M6 carry no straps and the ring band keeps its M4 and M6 tracks. M7
# and M9 run over the partitions to the die edge, and M8 comes from the partitions' grid
# there. M7 straps alternate about every 1.35 um: the top routes next to nothing on M7, and
# each partition's current leaves its M6 pins at the nearest V6 array, so the M6 run stays
# short. A stack from the M2 rails to M7 as wide as the strap puts a 0.51 um bar across 14
# M3 and 11 M5 tracks at every rail, which shut 38% of the strip's M3 tracks to vertical
# runs: run 024's router stalled at 168 markers after fifteen passes, and 200 of the 202
# markers of its tenth pass were signal M3 wires across those bars in the strip (133 against
# VSS, 68 against VDD; all 44 spacing markers against VSS, whose bars ended half a pitch off
# the M3 tracks). Each stack now has two cuts a layer, and the straps stand 1.332 and 1.368
# um apart (37 and 38 M3 pitches of 36 nm), so that both nets' bars sit alike on the tracks.
# Run 025 read a static drop of 1.812% on VDD (limit 1.8%) at a clock leaf buffer below a
# statistics macro, where the largest via currents were in the macro's M5 to M7 grid; how much
# the two-cut stacks add there has not been measured.
set m7_width 0.544
set m7_pitch 2.7
set m7_spacing 0.788
set m7_offset 1.018
# M8 and M9 straps are 1.96 um wide (the deck allows 2 um) at a 6 um pitch for each pair, so
# that every 16 um bump footprint covers at least two straps of its net. The first pair is
# set against the first bump, and pdngen's offset is the centre of the first strap.
set strap_pitch 6.0
set strap_width 1.96
lassign [lindex $bumps 0] bump_x bump_y
set m9_offset [expr {fmod($bump_x + $strap_pitch / 4 - $core_x0 + 10 * $strap_pitch, $strap_pitch)}]
set m8_offset [expr {fmod($bump_y + $strap_pitch / 4 - $core_y0 + 10 * $strap_pitch, $strap_pitch)}]
set pair_spacing [expr {$strap_pitch / 2 - $strap_width}]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $pair_spacing -pitch $strap_pitch -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $pair_spacing -pitch $strap_pitch -offset $m9_offset -starts_with GROUND \
  -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
# V6 arrays at pdngen's default cut pitch break the deck's 45 nm cut spacing.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08} -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
# V8 arrays at the default pitch fail the GDS wire check, hence the wider cut pitch.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Over each partition the grid adds M8 straps in line with the top grid's, and joins the
# partition's M6 supply pins from M7. V6 arrays need a wider cut pitch than pdngen's default
# to meet the deck's 45 nm cut spacing.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qos_part"} {
    set part_y0 [expr {[[$inst getBBox] yMin] / double($dbu)}]
  }
}
set part_m8_offset [expr {fmod($bump_y + $strap_pitch / 4 - $part_y0 + 10 * $strap_pitch, $strap_pitch)}]
define_pdn_grid -name partitions -macro -cells qos_part -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid partitions -layer M8 -width $strap_width -spacing $pair_spacing -pitch $strap_pitch \
  -offset $part_m8_offset -starts_with GROUND
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114

# STATISTICS MACROS
# Their supply pins run on M4, crossed by M5 straps, with M6 up to the top grid's M7.
define_pdn_grid -name stats_macros -macro -cells fakeram7_256x32 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid stats_macros -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid stats_macros -layer M6 -width 0.288 -spacing 0.96 -pitch 2.7 -offset 0.5
add_pdn_connect -grid stats_macros -layers {M4 M5}
add_pdn_connect -grid stats_macros -layers {M5 M6}
add_pdn_connect -grid stats_macros -layers {M6 M7} -cut_pitch {0.34 0.08}
