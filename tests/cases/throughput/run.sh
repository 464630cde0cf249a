#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
scratch=${SCRATCH:-$(mktemp -d)}
cd "$root"

# BAD INPUT
# The R stage of the partition may load a beat only when it is empty, not in the cycle that
# it is popped, so at most one beat leaves every two cycles.
line="  wire out_free   = ~out_valid | out_pop;"
if [ "$(grep -cxF "$line" rtl/qos_rout.v)" -ne 1 ]; then
  echo "FAIL: half_rate expects the line '$line' once in qos_rout.v"
  exit 1
fi
mkdir -p "$scratch/rtl"
cp rtl/*.v "$scratch/rtl/"
sed "s/^  wire out_free   = ~out_valid | out_pop;/  wire out_free   = ~out_valid;/" rtl/qos_rout.v > "$scratch/rtl/qos_rout.v"
if make -s -f scripts/sim.mk check-throughput THROUGHPUT_COUNTS=12 RTL_ROOT="$scratch" SIM_OUT="$scratch/out" \
    > "$scratch/half_rate.log" 2>&1; then
  echo "FAIL: half_rate passed the throughput check"
  exit 1
fi
if ! grep -q "THROUGHPUT FAIL at 12 tenants" "$scratch/half_rate.log"; then
  echo "FAIL: half_rate failed without 'THROUGHPUT FAIL at 12 tenants' (see $scratch/half_rate.log)"
  exit 1
fi
grep "^TENANTS 12" "$scratch/half_rate.log"
echo "pass: half_rate fails with 'THROUGHPUT FAIL at 12 tenants'"
