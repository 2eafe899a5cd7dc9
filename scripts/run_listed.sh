#!/bin/bash
# ==============================================================
# run_listed.sh   Runs one own check against signoff/pending
# ==============================================================
# A failing check passes CI only while its key is listed in signoff/pending,
# and a listed check that passes fails CI until its row is removed.
set -uo pipefail

key=$1
shift
[ "${1:-}" = "--" ] && shift

pending=signoff/pending
row=""
[ -f "$pending" ] && row=$(grep -E "^${key}[[:space:]]" "$pending" || true)

"$@"
status=$?

if [ $status -eq 0 ] && [ -n "$row" ]; then
  echo "LISTED BUT PASSING $key: remove its row from $pending"
  exit 1
fi
if [ $status -ne 0 ] && [ -n "$row" ]; then
  echo "LISTED MISS $key: ${row#"$key"}"
  exit 0
fi
[ $status -eq 0 ] && echo "PASS $key" || echo "FAIL $key (not listed in $pending)"
exit $status
