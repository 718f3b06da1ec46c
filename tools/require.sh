#!/bin/bash
# Stops when a tool that the build calls is not installed
status=0
for tool in gatesyn laypnr poppy eqcheck signoff openroad klayout; do
    if ! command -v "$tool" > /dev/null; then
        echo "CI: $tool is not installed" >&2
        status=1
    fi
done
exit $status
