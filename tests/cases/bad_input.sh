# SET-UP
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failed=0

# VERDICT
# $1 check, $2 case, $3 message the check must print, $4 its exit status, $5 its log
expect_failure() {
  if [ "$4" -ne 0 ] && grep -q "$3" "$5"; then
    echo "pass: $1 fails on $2"
  else
    echo "FAIL: $1 did not fail on $2 with '$3'"
    failed=$((failed + 1))
  fi
}
