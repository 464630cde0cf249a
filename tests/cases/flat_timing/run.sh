#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# BAD INPUT
# The levels' SPEF files exchanged, so that no net name fits its netlist.
env CORNER=SS MODE=func CLOCKS="$PHYS_CLOCKS" \
  TOP_NETLIST="$PHYS_TOP_NETLIST" PART_NETLIST="$PHYS_PART_NETLIST" \
  TOP_SPEF="$PHYS_PART_SPEF" PART_SPEF="$PHYS_TOP_SPEF" \
  SDC="$root/flow/sdc/surat_qos.func.sdc" REPORT_DIR="$scratch" \
  timeout 900 sta -no_init -no_splash -threads 2 -exit "$root/scripts/phys/flat_timing.tcl" > "$scratch/check.log" 2>&1
status=$?
grep -E '^FAIL' "$scratch/check.log" | head -3
if [ $status -ne 0 ] && grep -q 'FAIL: SS func: read_spef' "$scratch/check.log"; then
  echo "pass: flat timing fails on exchanged SPEF files"
else
  echo "FAIL: flat timing did not fail on exchanged SPEF files"
  exit 1
fi
