#!/usr/bin/env bash
. "$(dirname "$0")/../bad_input.sh"

# BAD INPUT
# The credit flop loads a constant, so ucie_rx_credit reaches nothing.
sed 's/credit_in <= ucie_rx_credit;/credit_in <= 1'"'"'b0;/' "$root/rtl/qos_rx.v" > "$scratch/qos_rx.v"
if cmp -s "$root/rtl/qos_rx.v" "$scratch/qos_rx.v"; then
  echo "FAIL: rx_timing case found no credit flop to cut"
  exit 1
fi

cd "$root"
bash scripts/rx_timing/run.sh "$scratch/qos_rx.v" "$scratch/out" > "$scratch/check.log" 2>&1
expect_failure rx_timing "an unconnected ucie_rx_credit" "RX TIMING FAIL: no setup path from ucie_rx_credit" $? "$scratch/check.log"
[ $failed -eq 0 ]
