#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# BAD INPUT
# u_part1 moved 5 um east, which opens the first channel to about 16.5 um.
cat > "$scratch/edit.tcl" <<TCL
read_db $PHYS_TOP_ODB
set block [ord::get_db_block]
set inst [\$block findInst u_part1]
\$inst setPlacementStatus PLACED
lassign [\$inst getLocation] x y
\$inst setLocation [expr {\$x + 5 * [\$block getDbUnitsPerMicron]}] \$y
write_db $scratch/top.odb
TCL
openroad -no_init -no_splash -exit "$scratch/edit.tcl" > "$scratch/edit.log" 2>&1 || { tail -5 "$scratch/edit.log"; exit 1; }

env PART_ODB="$PHYS_PART_ODB" TOP_ODB="$scratch/top.odb" \
  openroad -no_init -no_splash -exit "$root/scripts/phys/outline.tcl" > "$scratch/check.log" 2>&1
status=$?
grep -E '^(FAIL|outline)' "$scratch/check.log"
if [ $status -ne 0 ] && grep -q 'FAIL: channel between u_part0 and u_part1' "$scratch/check.log"; then
  echo "pass: outline fails on a 16.5 um channel"
else
  echo "FAIL: outline did not fail on a 16.5 um channel"
  exit 1
fi
