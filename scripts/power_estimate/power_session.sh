#!/usr/bin/env bash
# OpenROAD power session on a net activity table, with its settings in POWER_*: power_session.sh LOG
set -euo pipefail

log=$1
here=$(cd "$(dirname "$0")" && pwd)

status=0
openroad -no_init -threads "${POWER_CORES:-4}" -exit "$here/power.tcl" > "$log" 2>&1 || status=$?
grep -E '^(Total|POWER|pins with|clock pins with)' "$log" || true

# Any error, and any warning of a name that was not found, fails the session.
if grep -E '^\[ERROR|^Error' "$log"; then
  status=1
fi
if grep -iE '^\[WARNING.*(not found|cannot find|no such|unknown)' "$log"; then
  status=1
fi
grep -q '^POWER PASS' "$log" || status=1
exit $status
