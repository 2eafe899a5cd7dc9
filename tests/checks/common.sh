# ==============================================================
# common.sh   Shared set-up of the check self-tests
# ==============================================================

root=$(cd "$(dirname "$0")/../../.." && pwd)
name=$(basename "$(dirname "$0")")
work="$root/build/checks/selftest/$name"
checks_make=${CHECKS_MAKE:-make --no-print-directory -f $root/tools/checks.mk}
rm -rf "$work"
mkdir -p "$work"

# Netlist under test: as given by checks.mk, else the newest one here
if [ -z "${CHECK_NETLIST:-}" ]; then
  for candidate in "$root/build/checks/placed/medano_xcd.v" "$root/build/synth/medano_xcd.v"; do
    if [ -f "$candidate" ]; then
      CHECK_NETLIST=$candidate
      break
    fi
  done
fi
SCAN_NETLIST=${SCAN_NETLIST:-}
if [ -z "$SCAN_NETLIST" ] && [ -f "$root/build/checks/placed/medano_xcd.v" ]; then
  SCAN_NETLIST="$root/build/checks/placed/medano_xcd.v"
fi

# A self-test passes when the check fails with the expected message
expect_failure() {
  status=$1
  log=$2
  pattern=$3
  if [ "$status" -eq 0 ]; then
    echo "$name: FAIL, the check passed on the faulty input"
    exit 1
  fi
  if ! grep -Eq "$pattern" "$log"; then
    echo "$name: FAIL, the check failed, but without '$pattern' (see $log)"
    exit 1
  fi
  echo "$name: PASS, the check failed as expected:"
  grep -E "$pattern" "$log" | head -3 | sed 's/^/  /'
  exit 0
}
