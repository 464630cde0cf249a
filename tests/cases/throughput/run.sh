#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
scratch=${SCRATCH:-$(mktemp -d)}
cd "$root"

# BAD INPUT
# The partition may pick a beat for the return path only in a cycle in which no beat leaves
# the take register, so under a sustained load picks and takes alternate.
line="  wire out_space = take_beat_out ? room_one : room_two;"
if [ "$(grep -cxF "$line" rtl/qos_rout.v)" -ne 1 ]; then
  echo "FAIL: half_rate expects the line '$line' once in qos_rout.v"
  exit 1
fi
mkdir -p "$scratch/rtl"
cp rtl/*.v "$scratch/rtl/"
sed "s/^  wire out_space = take_beat_out ? room_one : room_two;/  wire out_space = take_beat_out ? 1'b0 : room_two;/" \
  rtl/qos_rout.v > "$scratch/rtl/qos_rout.v"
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

# BAD FIGURE
# The bench counts 16 bytes per R beat, so the workload passes on its own verdict with a
# figure of 64, and only the threshold can fail it.
line="              window_bytes += 32;"
if [ "$(grep -cxF "$line" tb/surat_qos_tb.sv)" -ne 1 ]; then
  echo "FAIL: half_bytes expects the line '$line' once in surat_qos_tb.sv"
  exit 1
fi
mkdir -p "$scratch/bench/tb"
cp tb/*.sv "$scratch/bench/tb/"
sed "s/^              window_bytes += 32;/              window_bytes += 16;/" tb/surat_qos_tb.sv > "$scratch/bench/tb/surat_qos_tb.sv"
if make -s -f scripts/sim.mk check-throughput THROUGHPUT_COUNTS=12 BENCH_ROOT="$scratch/bench" SIM_OUT="$scratch/out-bench" \
    > "$scratch/half_bytes.log" 2>&1; then
  echo "FAIL: half_bytes passed the throughput check"
  exit 1
fi
if ! grep -q "^TENANTS 12: read_gbps 64.00, exit 0, last bench line: BENCH PASS" "$scratch/half_bytes.log" \
    || ! grep -q "THROUGHPUT FAIL at 12 tenants" "$scratch/half_bytes.log"; then
  echo "FAIL: half_bytes did not fail on the figure alone (see $scratch/half_bytes.log)"
  exit 1
fi
grep "^TENANTS 12" "$scratch/half_bytes.log"
echo "pass: half_bytes fails on a figure of 64.00 with BENCH PASS"
