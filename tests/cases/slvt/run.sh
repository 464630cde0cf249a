#!/usr/bin/env bash
. "$(dirname "$0")/../bad_input.sh"

# BAD INPUT
# Every other logic cell of the partition swapped to its SLVT twin, about 50%.
cat > "$scratch/edit.tcl" <<TCL
read_db $PHYS_PART_ODB
read_lef \$::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set lib [[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[\$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_[LR]\$} \$name -> stem] && [incr count] % 2} {
    set twin [\$lib findMaster \${stem}_ASAP7_75t_SL]
    if {\$twin ne "NULL"} {
      \$inst swapMaster \$twin
    }
  }
}
write_db $scratch/part.odb
TCL
openroad -no_init -no_splash -exit "$scratch/edit.tcl" > "$scratch/edit.log" 2>&1 || { tail -5 "$scratch/edit.log"; exit 1; }

env PART_ODB="$scratch/part.odb" TOP_ODB="$PHYS_TOP_ODB" \
  openroad -no_init -no_splash -exit "$root/scripts/phys/slvt.tcl" > "$scratch/check.log" 2>&1
status=$?
grep -E '^(FAIL|slvt)' "$scratch/check.log"
if [ $status -ne 0 ] && grep -q 'FAIL: qos_part SLVT share' "$scratch/check.log"; then
  echo "pass: slvt fails on a partition half in SLVT"
else
  echo "FAIL: slvt did not fail on a partition half in SLVT"
  exit 1
fi
