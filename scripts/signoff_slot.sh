#!/bin/sh
# ==============================================================================
# signoff_slot.sh: run a command in one of a few lock slots
# ==============================================================================

# Usage: signoff_slot.sh LOCK_PREFIX SLOTS COMMAND...
# The command waits until one of SLOTS lock files is free, so that at most
# SLOTS whole sign-off runs go side by side whatever make's job count.

set -u
prefix=$1
slots=$2
shift 2

mkdir -p "$(dirname "$prefix")"
while true; do
    slot=1
    while [ "$slot" -le "$slots" ]; do
        flock -n -E 75 "$prefix.$slot" "$@"
        status=$?
        if [ "$status" -ne 75 ]; then
            exit "$status"
        fi
        slot=$((slot + 1))
    done
    sleep 10
done
