#!/usr/bin/env bash
# =============================================================================
# check_floorplan.sh : floorplan and scan target check
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

interface=doc/interface.rst
threads=${THREADS:-4}

run_check() {
  CHECK_ODB=$1 CHECK_SETTINGS=$2 CHECK_INTERFACE=$interface CHECK_CASE=${3:-} \
    openroad -exit -no_init -threads "$threads" scripts/check_floorplan.tcl 2>&1 \
    | grep -E '^(PASS|FAIL|NOTE|FLOORPLAN|Error|\[ERROR)'
}

if [[ ${1:-} != --selftest ]]; then
  [[ $# -eq 2 ]] || { echo "usage: $0 ODB SETTINGS | --selftest [ODB]"; exit 2; }
  [[ -f $1 ]] || { echo "FAIL: $1 not found"; exit 1; }
  run_check "$1" "$2"
  exit
fi

# Self test: every bad input must fail its own item, which passes on the
# placed partition. The placed partition is brought up to date first, unless
# a database is named.
odb=${2:-build/glu_part/5_place.odb}
settings=flow/settings/glu_part.tcl
[[ $# -ge 2 ]] || make -s part-place
clean=$(run_check "$odb" "$settings" || true)
echo "$clean"

status=0
for case in tests/cases/floorplan_*.tcl; do
  item=$(sed -n 's/^# expect: FAIL \([a-z_]*\).*/\1/p' "$case")
  if [[ -z $item ]]; then
    echo "SELFTEST $case: no expected item"; status=1; continue
  fi
  if ! grep -q "^PASS $item:" <<<"$clean"; then
    echo "SELFTEST $case: $item does not pass on the placed partition"; status=1; continue
  fi
  if output=$(run_check "$odb" "$settings" "$case"); then
    echo "SELFTEST $case: the check passed a bad input"; status=1
  elif grep -q "^FAIL $item:" <<<"$output"; then
    echo "SELFTEST $case: fails as expected"
    grep "^FAIL $item:" <<<"$output"
  else
    echo "SELFTEST $case: failed, but not on $item"; echo "$output"; status=1
  fi
done
exit $status
