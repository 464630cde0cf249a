#!/usr/bin/env bash
. "$(dirname "$0")/../bad_input.sh"

# REPORTS
# Only the parts of a sign-off report that the check reads, in sign-off's own form.
# $1 file, $2 ir status, $3 VDD percent, $4 VDD mV, $5 VSS percent, $6 VSS mV, $7 worst percent,
# $8 its mV, $9 level
report() {
  cat > "$1" <<JSON
{"verdict": "FAIL", "top": "$9",
 "figures": {"power_mw": 62.08, "ir_drop_pct": $7, "ir_drop_mv": $8},
 "checks": {
  "power": {"status": "pass", "figures": {}, "notes": [], "items": [
   {"name": "total", "status": "pass", "text": "62.08 mW on the run test=workload, mode func, corner TT"}]},
  "ir": {"status": "$2", "figures": {}, "notes": [], "items": [
   {"name": "drop/VDD", "status": "pass", "text": "$3 % (at most 0.6), $4 mV at clkbuf_leaf_5_lclk_regs (59.886, 126.63)"},
   {"name": "drop/VSS", "status": "pass", "text": "$5 % (at most 0.6), $6 mV at clkbuf_leaf_5_lclk_regs (59.886, 126.9)"}]}}}
JSON
}

# $1 case, $2 message the check must print, $3 partition report, $4 top report
run_check() {
  env PART_REPORT="$3" TOP_REPORT="$4" \
    PART_LIMITS="$root/signoff/qos_part.limits.toml" TOP_LIMITS="$root/signoff/surat_qos.limits.toml" \
    timeout 60 tclsh "$root/scripts/phys/ir_sum.tcl" > "$scratch/$1.log" 2>&1
}

bad_input() {
  run_check "$@"
  local status=$?
  grep -E '^FAIL' "$scratch/$1.log" | head -2
  expect_failure "ir sum" "$1" "$2" $status "$scratch/$1.log"
}

# $1 case, $2 message, $3 top report to write, then its fields from the ir status to the worst mV
bad_top_report() {
  local name=$1 message=$2 file=$scratch/$3
  shift 3
  report "$file" "$@" surat_qos
  bad_input "$name" "$message" "$scratch/part.json" "$file"
}

# CLEAN INPUT
# Partition 0.50% and 0.55%, top 1.60% and 1.70%: 2.81% at 1.25 times, within 3%.
report "$scratch/part.json" pass 0.50000 3.50 0.55000 3.85 0.55 3.85 qos_part
report "$scratch/top.json" pass 1.60000 11.20 1.70000 11.90 1.7 11.9 surat_qos
if run_check clean "" "$scratch/part.json" "$scratch/top.json" && grep -q '^ir: both rails within' "$scratch/clean.log"; then
  echo "pass: ir sum passes on clean reports"
else
  cat "$scratch/clean.log"
  echo "FAIL: ir sum does not pass on clean reports"
  failed=$((failed + 1))
fi

# BAD INPUTS
# The top's VDD at 2.00%, so the sum of 2.50% is 3.125% at 1.25 times.
bad_top_report top_vdd_over "FAIL: VDD drop 3.125%" top_vdd.json fail 2.00000 14.00 1.70000 11.90 2.0 14.0

# The top's drop check did not run.
bad_top_report ir_error "sign-off's ir check ended 'error'" top_error.json error 1.60000 11.20 1.70000 11.90 1.7 11.9

# A rail line in another form.
sed 's/0.55000 % (at most 0.6), 3.85 mV at/0.55000 % of 700 mV at/' "$scratch/part.json" > "$scratch/part_form.json"
bad_input unread_line "ir item 'drop/VSS' not understood" "$scratch/part_form.json" "$scratch/top.json"

# The partition's VSS missing.
grep -v 'drop/VSS' "$scratch/part.json" | sed 's/126.63)"},$/126.63)"}]}}}/' > "$scratch/part_vss.json"
bad_input missing_rail "no drop for VSS" "$scratch/part_vss.json" "$scratch/top.json"

# The top's drops taken against 630 mV.
bad_top_report other_supply "shares of different supplies" top_supply.json pass 1.60000 10.08 1.70000 10.71 1.7 10.71

# The worst rail of the items is not the report's own figure.
bad_top_report figure_mismatch "but sign-off's ir_drop_pct is" top_figure.json pass 1.60000 11.20 1.70000 11.90 1.2 8.4

# The top's power taken from another run of the bench.
sed 's/on the run test=workload,/on the run test=stalls,/' "$scratch/top.json" > "$scratch/top_run.json"
bad_input other_run "not test=workload" "$scratch/part.json" "$scratch/top_run.json"

# The partition's report given for both levels.
bad_input same_report "is not a sign-off report of surat_qos" "$scratch/part.json" "$scratch/part.json"

# No report from the top.
bad_input missing_report "no file $scratch/none.json" "$scratch/part.json" "$scratch/none.json"

exit $((failed > 0))
