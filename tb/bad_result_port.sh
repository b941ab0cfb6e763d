#!/bin/sh
# ----------------------------------------------------------------------------
# bad_result_port.sh  Result-port checks run on corrupted packets
# ----------------------------------------------------------------------------
# Usage: tb/bad_result_port.sh BENCH LOG_DIR, from the repository root, where
# BENCH is the built testbench.

bench=$1
logs=$2
cases=tests/cases/bad_result_port.txt
if [ ! -x "$bench" ] || [ -z "$logs" ] || [ ! -f "$cases" ]; then
    echo "bad_result_port: needs the built bench, a log folder and $cases"
    exit 1
fi
mkdir -p "$logs"
rm -f "$logs"/*.log

status=0
grep -v '^#' "$cases" | while read -r test corruption message; do
    [ -n "$test" ] || continue
    log=$logs/$test.$corruption.log
    "$bench" +test="$test" +corrupt="$corruption" +seed=1 +period_ns=6.45 > "$log" 2>&1
    # The simulator may stop at the first error, before the verdict line
    if ! grep -q '^BENCH PASS' "$log" && grep -qE '^BENCH FAIL|%Error' "$log" && grep -q "$message" "$log"; then
        echo "caught  $test $corruption"
    else
        echo "missed  $test $corruption, see $log"
        exit 1
    fi
done || status=1

# Every listed case must have run
count=$(grep -v '^#' "$cases" | grep -c .)
ran=$(ls "$logs" | grep -c '\.log$')
if [ "$ran" -lt "$count" ]; then
    echo "bad_result_port: $ran of $count cases ran"
    status=1
fi
exit $status
