#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail

log=$1
shift

# Run the simulation given on the command line
echo "xprop_check: running, log in $log"
"$@" 2>&1 | tee "$log" | grep --line-buffered "^xprop:\|XPROP\|rror"
status=${PIPESTATUS[0]}

# Pass only on a clean exit with the bench's own verdict
if [ "$status" -eq 0 ] && grep -q "^XPROP PASS" "$log" && ! grep -q "XPROP FAIL" "$log"; then
    echo "xprop_check: PASS"
    exit 0
fi
echo "xprop_check: FAIL (exit $status)"
exit 1
