#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
netlist=${PART_NETLIST:-build/qos_part/results/asap7/qos_part/base/6_final.v}
scratch=${SCRATCH:-$(mktemp -d)}
failed=0
cd "$root"

# $1 case, $2 awk edit of the netlist, $3 message the check must print
bad_input() {
  awk "$2" "$netlist" > "$scratch/$1.v"
  if cmp -s "$netlist" "$scratch/$1.v"; then
    echo "FAIL: $1 changed nothing in $netlist"
    failed=$((failed + 1))
    return
  fi
  if make -s -f scripts/sim.mk check-scan-part PART_NETLIST="$scratch/$1.v" SIM_OUT="$scratch/$1" \
      > "$scratch/$1.log" 2>&1; then
    echo "FAIL: $1 passed the scan check"
    failed=$((failed + 1))
  elif grep -q "$3" "$scratch/$1.log"; then
    echo "pass: $1 fails with '$3'"
  else
    echo "FAIL: $1 failed without '$3' (see $scratch/$1.log)"
    failed=$((failed + 1))
  fi
}

# BAD INPUTS
# The 500th scan flop loses its chain input, which the trace must find.
bad_input open_si '/^ *SDFH/ {flops++} flops == 500 && /\.SI\(/ && !done {sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1} {print}' \
  "ends at net"

# The 500th scan flop has scan_en tied low, so the trace passes and the shift must not.
bad_input tied_se '/^ *SDFH/ {flops++} flops == 500 && /\.SE\(/ && !done {sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); done = 1} {print}' \
  "SCAN FAIL: 1 of 8 chains"

# $1 case, $2 bench plusargs on the netlist as it is, $3 message the check must print
bad_protocol() {
  if make -s -f scripts/sim.mk check-scan-part PART_NETLIST="$netlist" SIM_OUT="$scratch/$1" \
      SCAN_PLUSARGS="$2" > "$scratch/$1.log" 2>&1; then
    echo "FAIL: $1 passed the scan check"
    failed=$((failed + 1))
  elif grep -q "$3" "$scratch/$1.log"; then
    echo "pass: $1 fails with '$3'"
  else
    echo "FAIL: $1 failed without '$3' (see $scratch/$1.log)"
    failed=$((failed + 1))
  fi
}

# BAD SCAN ENABLE PROTOCOL
# scan_en falls half a shift period before the capture edge, with no pulse left out.
bad_protocol late_scan_en +scan_en_lead=5 "SCAN FAIL: scan_en fell at [0-9.]* ns, 5.000 ns before a rising clock edge"

# scan_en falls in the time step of the capture edge.
bad_protocol same_step_scan_en +scan_en_lead=0 "SCAN FAIL: scan_en fell at [0-9.]* ns in the same time step"

# The whole run is clocked at the functional period of 1 ns.
bad_protocol at_speed_scan_en +shift_period=1 "SCAN FAIL: scan_en fell at [0-9.]* ns with the clock at a 1.000 ns period"

exit $((failed > 0))
