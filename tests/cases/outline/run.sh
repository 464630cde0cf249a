#!/usr/bin/env bash
. "$(dirname "$0")/../bad_input.sh"

# $1 case, $2 database to edit, $3 edit in Tcl on $block, $4 message the check must print
bad_input() {
  local name=$1 database=$2 edit=$3 message=$4
  cat > "$scratch/$name.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
set dbu [\$block getDbUnitsPerMicron]
$edit
write_db $scratch/$name.odb
TCL
  openroad -no_init -no_splash -exit "$scratch/$name.tcl" > "$scratch/$name.edit.log" 2>&1 \
    || { tail -5 "$scratch/$name.edit.log"; failed=$((failed + 1)); return; }
  local part=$PHYS_PART_ODB top=$PHYS_TOP_ODB
  if [ "$database" = "$PHYS_PART_ODB" ]; then part=$scratch/$name.odb; else top=$scratch/$name.odb; fi
  env PART_ODB="$part" TOP_ODB="$top" \
    openroad -no_init -no_splash -exit "$root/scripts/phys/outline.tcl" > "$scratch/$name.log" 2>&1
  local status=$?
  grep -E '^(FAIL|outline)' "$scratch/$name.log"
  expect_failure outline "$name" "$message" $status "$scratch/$name.log"
}

# BAD INPUTS
# u_part1 moved 5 um east, which opens the first channel to about 16.5 um.
bad_input wide_channel "$PHYS_TOP_ODB" '
set inst [$block findInst u_part1]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 5 * $dbu}] $y' \
  'FAIL: channel between u_part0 and u_part1'

# One logic cell in five removed from the partition, about 5 points of utilization.
bad_input sparse_partition "$PHYS_PART_ODB" '
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] && [incr count] % 5 == 0} {
    odb::dbInst_destroy $inst
  }
}' \
  'FAIL: partition utilization'

# The die 40 um taller, which takes the aspect to about 3.0.
bad_input square_die "$PHYS_TOP_ODB" '
set die [$block getDieArea]
set taller [odb::Rect]
$taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 40 * $dbu}]
$block setDieArea $taller' \
  'FAIL: aspect'

exit $((failed > 0))
