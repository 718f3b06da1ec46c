#!/bin/bash
# Fails when a layout stage's log shows a constraint that matched nothing
if [ $# -eq 0 ]; then
    echo "stage logs: FAIL, no log given" >&2
    exit 1
fi
status=0
for log in "$@"; do
    if [ ! -s "$log" ]; then
        echo "stage logs: FAIL, missing or empty $log" >&2
        status=1
        continue
    fi
    if grep -E '\[(WARNING|ERROR) STA-[0-9]+\] .* not found\.|\[(WARNING|ERROR) STA-[0-9]+\] .* does nothing' "$log"; then
        echo "stage logs: FAIL, a constraint in $log matches nothing" >&2
        status=1
    fi
done
if [ $status -eq 0 ]; then
    echo "stage logs: PASS, $# logs with every constraint matched"
fi
exit $status
