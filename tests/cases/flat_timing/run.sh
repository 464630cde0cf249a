#!/usr/bin/env bash
. "$(dirname "$0")/../bad_input.sh"

# $1 case, $2 message the check must print, then the environment that differs
bad_input() {
  local name=$1 message=$2
  shift 2
  env CORNER=SS MODE=func CLOCKS="$PHYS_CLOCKS" \
    TOP_NETLIST="$PHYS_TOP_NETLIST" PART_NETLIST="$PHYS_PART_NETLIST" \
    TOP_SPEF="$PHYS_TOP_SPEF" PART_SPEF="$PHYS_PART_SPEF" \
    SDC="$root/flow/sdc/surat_qos.func.sdc" PART_SDC="$root/flow/sdc/qos_part.func.sdc" \
    PART_REPORT="$PHYS_PART_REPORT" REPORT_DIR="$scratch" "$@" \
    timeout 900 sta -no_init -no_splash -threads 2 -exit "$root/scripts/phys/flat_timing.tcl" \
    > "$scratch/$name.log" 2>&1
  local status=$?
  grep -E '^FAIL' "$scratch/$name.log" | head -3
  expect_failure "flat timing" "$name" "$message" $status "$scratch/$name.log"
}

# BAD INPUTS
# A multicycle path in the partition's SDC, which the flat run would drop.
{ cat "$root/flow/sdc/qos_part.func.sdc"; echo 'set_multicycle_path 2 -setup -to [all_outputs]'; } > "$scratch/part.sdc"
bad_input partition_exception "FAIL: SS func: the partition's SDC line" PART_SDC="$scratch/part.sdc"

# The levels' SPEF files exchanged, so that no net name fits its netlist.
bad_input exchanged_spef "FAIL: SS func: read_spef" TOP_SPEF="$PHYS_PART_SPEF" PART_SPEF="$PHYS_TOP_SPEF"

# An SDC that empties the list of partitions whose registers the mean leaves out.
{ echo 'set ::registers_left_out {}'; cat "$root/flow/sdc/surat_qos.func.sdc"; } > "$scratch/top.sdc"
bad_input partition_registers "FAIL: SS func: the reference pin" SDC="$scratch/top.sdc"

exit $((failed > 0))
