#!/bin/bash
# ==============================================================================
# run_check.sh: run one check step, demand its pass line
# ==============================================================================

# Usage: run_check.sh NAME LOG PASS_PATTERN SECONDS COMMAND...
# A step passes only when the command exits 0 within the time and its log
# holds the pass line, so a crash, a time-out or a silent run fails.
set -u
name=$1
log=$2
pattern=$3
seconds=$4
shift 4

mkdir -p "$(dirname "$log")"
start=$(date +%s)
timeout "$seconds" "$@" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

if [ $status -eq 124 ]; then
    reason="timed out after $seconds s"
elif [ $status -ne 0 ]; then
    reason="exit status $status"
elif ! grep -q -- "$pattern" "$log"; then
    reason="no line '$pattern' in the log"
else
    grep -- "$pattern" "$log" | tail -1
    echo "$name: step passed in $elapsed s ($log)"
    exit 0
fi

tail -25 "$log"
echo "$name: FAIL, $reason ($log)"
exit 1
