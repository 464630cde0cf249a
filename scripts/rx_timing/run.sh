#!/bin/bash
set -euo pipefail

export RX_RTL=${1:-rtl/qos_rx.v}
export RX_OUT=${2:-build/rx_timing}
export RX_LIB_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
here=$(dirname "$0")

rm -rf "$RX_OUT"
mkdir -p "$RX_OUT/lib"
for group in AO INVBUF OA SIMPLE; do
  zcat "$RX_LIB_DIR"/asap7sc7p5t_${group}_RVT_TT_nldm_*.lib.gz > "$RX_OUT/lib/$group.lib"
done

TMPDIR=/tmp yosys -q -l "$RX_OUT/synth.log" -c "$here/synth.tcl" > /dev/null 2>&1 || {
  echo "RX TIMING FAIL: yosys, see $RX_OUT/synth.log"
  exit 1
}

for corner in SS FF; do
  report=$RX_OUT/$corner.rpt
  status=0
  RX_CORNER=$corner sta -no_init -no_splash -exit "$here/sta.tcl" > "$report" 2>&1 || status=$?
  if [ $status -ne 0 ] || grep -q "RX TIMING FAIL\|^Error" "$report"; then
    grep "RX TIMING FAIL\|^Error" "$report" || true
    echo "RX TIMING FAIL: sta at $corner exited with $status, see $report"
    exit 1
  fi
  sed -n '/^RX PIN REQUIREMENTS/,/^$/p' "$report"
done
