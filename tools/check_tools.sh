#!/bin/sh
# ---------------------------------------------------------------------------
# check_tools.sh   The team's synthesis, layout and checking tools
# ---------------------------------------------------------------------------
missing=0
for tool in gatesyn laypnr eqcheck poppy; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "missing tool: $tool"
        missing=1
    fi
done
exit $missing
