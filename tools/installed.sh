#!/bin/bash
# Fails unless every tool of the flow is on PATH.
status=0
for command in signoff verilator openroad yosys klayout gatesyn laypnr poppy eqcheck; do
    if ! command -v "$command" >/dev/null; then
        echo "required tool '$command' is not installed" >&2
        status=1
    fi
done
exit $status
