#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$(dirname "$0")
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

check() {
  env ODB="$1" CONFIG="$2" STAGE=gpl openroad -no_init -no_splash -exit "$root/scripts/check_floorplan.tcl" \
    > "$3" 2>&1
}

# CLEAN DATABASE
if check "$ODB" "$CONFIG" "$scratch/clean.log"; then
  echo "pass: clean database and settings"
  passed=$((passed + 1))
else
  echo "FAIL: clean database and settings"
  grep FAIL "$scratch/clean.log" | head -5
  failed=$((failed + 1))
fi

# BAD INPUTS
# A .tcl case edits a copy of the database, a .sed case a copy of the settings. Each must fail
# with the message on its '# expect:' line.
for case in "$cases"/*.tcl "$cases"/*.sed; do
  name=$(basename "$case")
  expect=$(sed -n 's/^# expect: //p' "$case")
  odb=$ODB
  config=$CONFIG
  if [[ $case == *.tcl ]]; then
    odb=$scratch/${name%.tcl}.odb
    printf 'read_db %s\nsource %s\nwrite_db %s\n' "$ODB" "$case" "$odb" > "$scratch/edit.tcl"
    openroad -no_init -no_splash -exit "$scratch/edit.tcl" > "$scratch/${name}.edit.log" 2>&1
  else
    config=$scratch/${name%.sed}.mk
    sed -f "$case" "$CONFIG" > "$config"
  fi
  if check "$odb" "$config" "$scratch/$name.log"; then
    echo "FAIL: $name passed the check"
    failed=$((failed + 1))
  elif grep -qF -- "$expect" "$scratch/$name.log"; then
    echo "pass: $name fails with '$expect'"
    passed=$((passed + 1))
  else
    echo "FAIL: $name failed without '$expect'"
    grep -E "FAIL|Error" "$scratch/$name.log" | head -5
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
