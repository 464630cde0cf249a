#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cases=${1:-$root/tests/cases/murphi}
export MODEL_BUILD=${MODEL_BUILD:-$root/build/model/broken}

shopt -s nullglob
patches=("$cases"/*.patch)
if [ ${#patches[@]} -eq 0 ]; then
    echo "broken models: no patches found in $cases" >&2
    exit 2
fi
if ! command -v patch > /dev/null; then
    echo "broken models: patch not found (apt-get install patch)" >&2
    exit 2
fi
mkdir -p "$MODEL_BUILD" || exit 2

passed=0
failed=0
for change in "${patches[@]}"; do
    name=$(basename "$change" .patch)
    expect=$(sed -n '2s/^expect: //p' "$change")
    base=$(sed -n '3s/^base: //p' "$change")
    if ! head -1 "$change" | grep -q '^deliberate test bug: ' || [ -z "$expect" ] || [ -z "$base" ]; then
        echo "broken $name: FAIL, no 'deliberate test bug', 'expect' and 'base' lines"
        failed=$((failed + 1))
        continue
    fi

    # COPY WITH THE BUG
    # Each case is a patch on the current model, so it follows the model as it changes.
    model=$MODEL_BUILD/$name.m
    cp "$here/$base" "$model" || exit 2
    if ! patch --quiet --no-backup-if-mismatch "$model" "$change" > "$MODEL_BUILD/$name.patch.log" 2>&1; then
        echo "broken $name: FAIL, patch does not apply to $base (see $MODEL_BUILD/$name.patch.log)"
        failed=$((failed + 1))
        continue
    fi

    # The copy must build, run and report exactly the error that its bug causes.
    "$here/run.sh" "$model" > /dev/null
    status=$?
    log=$MODEL_BUILD/$name.log
    if [ $status -ne 0 ] && grep -q "error(s) found" "$log" 2> /dev/null && grep -qF "$expect" "$log"; then
        echo "broken $name: PASS, checker reports: $expect"
        passed=$((passed + 1))
    else
        echo "broken $name: FAIL, expected \"$expect\" (see $log)"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
