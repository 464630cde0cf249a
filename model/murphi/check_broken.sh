#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cases=${1:-$root/tests/cases/murphi}
export MODEL_BUILD=${MODEL_BUILD:-$root/build/model/broken}

shopt -s nullglob
models=("$cases"/*.m)
if [ ${#models[@]} -eq 0 ]; then
    echo "broken models: none found in $cases" >&2
    exit 2
fi

passed=0
failed=0
for model in "${models[@]}"; do
    name=$(basename "$model" .m)
    expect=$(sed -n '2s/^-- expect: //p' "$model")
    if ! head -1 "$model" | grep -q '^-- deliberate test bug: ' || [ -z "$expect" ]; then
        echo "broken $name: FAIL, no 'deliberate test bug' and 'expect' lines"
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
