#!/usr/bin/env bash
# CI's lanes side by side: each make target given runs in a make of its own, with its log in
# $LOG_DIR. When all have ended, each log is printed in the order given with a line that says
# whether the lane passed and how long it took; any lane that failed, or left no exit status,
# fails the whole.
set -u

LOG_DIR=$BUILD/ci
rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"
started=$(date +%s)

for lane in "$@"; do
    (
        begin=$(date +%s)
        $MAKE --no-print-directory "$lane" > "$LOG_DIR/$lane.log" 2>&1
        status=$?
        echo "$status $(( $(date +%s) - begin ))" > "$LOG_DIR/$lane.status"
    ) &
done
wait

passed=0
failed=0
lines=()
for lane in "$@"; do
    echo "==== $lane"
    cat "$LOG_DIR/$lane.log"
    if [ -s "$LOG_DIR/$lane.status" ]; then
        read -r status seconds < "$LOG_DIR/$lane.status"
    else
        status=missing
        seconds=?
    fi
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        lines+=("ci lane $lane: passed in $seconds s")
    else
        failed=$((failed + 1))
        lines+=("ci lane $lane: FAILED (exit $status) after $seconds s")
    fi
done
printf '%s\n' "${lines[@]}"
echo "ci: $passed passed, $failed failed, $(( $(date +%s) - started )) s"
[ "$failed" = 0 ] && [ "$passed" = "$#" ]
