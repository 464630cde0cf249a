#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

if [ $# -eq 0 ]; then
    set -- "$here/share.m" "$here/tagpipe.m" "$here/slice.m"
fi

for tool in rumur gcc timeout; do
    if ! command -v $tool > /dev/null; then
        echo "model: $tool not found (apt-get install rumur gcc)" >&2
        exit 2
    fi
done
mkdir -p "$out" || exit 2

passed=0
failed=0
for model in "$@"; do
    name=$(basename "$model" .m)
    log=$out/$name.log
    rm -f "$out/$name" "$out/$name.c" "$log"

    # BUILD
    if ! rumur --threads "$threads" --deadlock-detection stuttering \
            --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1; then
        echo "model $name: FAIL, rumur could not translate it (see $out/$name.rumur.log)"
        failed=$((failed + 1))
        continue
    fi
    if ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
            > "$out/$name.gcc.log" 2>&1; then
        echo "model $name: FAIL, verifier did not compile (see $out/$name.gcc.log)"
        failed=$((failed + 1))
        continue
    fi

    # CHECK
    start=$(date +%s)
    timeout "$limit" "$out/$name" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log" | tail -1)

    if [ $status -eq 124 ]; then
        echo "model $name: FAIL, no result within $limit s"
        failed=$((failed + 1))
    elif [ $status -eq 0 ] && grep -q "No error found" "$log"; then
        echo "model $name: PASS, $states, $seconds s"
        passed=$((passed + 1))
    else
        reason=$(awk '/error trace for the error:/ { found = 1; next }
                      found && NF { sub(/^[ \t]+/, ""); print; exit }
                      /violated|not hit/ { sub(/^[ \t]+/, ""); print; exit }' "$log")
        echo "model $name: FAIL, ${reason:-verifier exit $status}, $seconds s (trace in $log)"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
