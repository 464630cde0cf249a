#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
netlist=${PART_NETLIST:-build/qos_part/results/asap7/qos_part/base/6_final.v}
scratch=${SCRATCH:-$(mktemp -d)}
cd "$root"

# BAD INPUT
# The driver of bist_fail is cut from the port and the port is tied low, so BIST can never
# report the stuck cell of the faulty model.
sed -e 's/(bist_fail)/(bist_fail_cut)/' -e 's/^endmodule/ assign bist_fail = 1'"'"'b0;\nendmodule/' \
  "$netlist" > "$scratch/tied_fail.v"
if [ "$(grep -c 'bist_fail_cut' "$scratch/tied_fail.v")" -ne 1 ]; then
  echo "FAIL: tied_fail did not find exactly one driver of bist_fail in $netlist"
  exit 1
fi
if make -s -f scripts/sim.mk check-bist-part PART_NETLIST="$scratch/tied_fail.v" SIM_OUT="$scratch/out" \
    > "$scratch/tied_fail.log" 2>&1; then
  echo "FAIL: tied_fail passed the BIST check"
  exit 1
fi
if ! grep -q "bist_fail is 0, expected 1" "$scratch/tied_fail.log"; then
  echo "FAIL: tied_fail failed without 'bist_fail is 0, expected 1' (see $scratch/tied_fail.log)"
  exit 1
fi
echo "pass: tied_fail fails with 'bist_fail is 0, expected 1'"
