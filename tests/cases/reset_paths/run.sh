#!/usr/bin/env bash
. "$(dirname "$0")/../bad_input.sh"

# $1 case, $2 message the check must print, then the environment that differs
bad_input() {
  local name=$1 message=$2
  shift 2
  env MODE=func NETLIST="$PHYS_TOP_NETLIST" PART_LIB="$PHYS_PART_SLOW_LIB" \
    SDC="$root/flow/sdc/surat_qos.func.sdc" "$@" \
    timeout 900 sta -no_init -no_splash -threads 2 -exit "$root/scripts/phys/reset_paths.tcl" \
    > "$scratch/$name.log" 2>&1
  local status=$?
  grep -E '^FAIL' "$scratch/$name.log" | head -4
  expect_failure "reset paths" "$name" "$message" $status "$scratch/$name.log"
}

# BAD INPUTS
# The func SDC without its case analysis on test_mode, so both bypasses are open.
grep -v 'set_case_analysis 0 \[get_ports test_mode\]' "$root/flow/sdc/surat_qos.func.sdc" > "$scratch/func.sdc"
if cmp -s "$root/flow/sdc/surat_qos.func.sdc" "$scratch/func.sdc"; then
  echo "FAIL: reset_paths case found no case analysis on test_mode"
  exit 1
fi
bad_input test_mode_free "FAIL: func: lrst_n reaches .* beyond its synchronizer's first stage" SDC="$scratch/func.sdc"

# u_part2 takes lrst_n straight from the pin instead of the reset pipeline.
sed '/qos_part u_part2 (/,/);/ s/\.lrst_n([^)]*)/.lrst_n(lrst_n)/' "$PHYS_TOP_NETLIST" > "$scratch/top.v"
if cmp -s "$PHYS_TOP_NETLIST" "$scratch/top.v"; then
  echo "FAIL: reset_paths case found no lrst_n pin on u_part2"
  exit 1
fi
bad_input partition_on_pin "FAIL: func: lrst_n reaches u_part2/lrst_n (qos_part)" NETLIST="$scratch/top.v"

exit $((failed > 0))
