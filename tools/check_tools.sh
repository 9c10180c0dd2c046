#!/bin/bash
# Installed tool check

missing=0
for tool in python3 make verilator openroad signoff gatesyn laypnr poppy eqcheck yosys; do
    if command -v "$tool" >/dev/null 2>&1; then
        echo "tools: $tool found"
    else
        echo "tools: $tool missing"
        missing=1
    fi
done
exit $missing
