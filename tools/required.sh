#!/bin/bash
# Fails when a tool that the flow calls is not on the PATH.
status=0
for tool in signoff gatesyn laypnr eqcheck poppy openroad verilator yosys-abc klayout patch; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
exit $status
