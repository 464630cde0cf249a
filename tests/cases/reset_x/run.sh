#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
scratch=${SCRATCH:-$(mktemp -d)}
failed=0
cd "$root"

# $1 case, $2 RTL file, $3 line to delete, $4 message the check must print
bad_input() {
  mkdir -p "$scratch/$1/rtl"
  cp rtl/*.v "$scratch/$1/rtl/"
  grep -vF "$3" "rtl/$2" > "$scratch/$1/rtl/$2"
  if [ "$(grep -cF "$3" "rtl/$2")" -ne 1 ]; then
    echo "FAIL: $1 expects the line '$3' once in $2"
    failed=$((failed + 1))
    return
  fi
  if make -s -f scripts/sim.mk check-reset-x-rtl RTL_ROOT="$scratch/$1" SIM_OUT="$scratch/$1/out" \
      > "$scratch/$1.log" 2>&1; then
    echo "FAIL: $1 passed the reset check"
    failed=$((failed + 1))
  elif grep -q "$4" "$scratch/$1.log"; then
    echo "pass: $1 fails with '$4'"
  else
    echo "FAIL: $1 failed without '$4' (see $scratch/$1.log)"
    failed=$((failed + 1))
  fi
}

# BAD INPUTS
# A BIST engine whose done flag has lost its reset stays unknown after reset.
bad_input done_reset qos_bist.v "      done  <= 1'b0;" "bist_done is x"

exit $((failed > 0))
