#!/usr/bin/env bash
# =============================================================================
# run.sh : check the Murphi protocol models with Rumur
# =============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="$root/build/murphi"
cases="$root/tests/cases"

threads=4
limit=300

models=(glu_miss_messages glu_part_pipeline)

# Each fault case and the error that its verifier must report
declare -A expected=(
  [murphi_no_drain]='partition took beat 0 of another line or an old request'
  [murphi_late_merge]='invariant "a waiting partition has the line pending" failed'
  [murphi_spine_reset]='invariant "spine misses and credits add up" failed'
  [murphi_no_reservation]='a miss found no free waiting slot'
  [murphi_no_compare_exclusion]='invariant "a queued hit never uses a way being filled" failed'
)

fail() {
  echo "FAIL $*"
  exit 1
}

# =============================================================================
# Build and run one model
# =============================================================================

# Leaves the verifier output in $build/<name>.log and its exit code in $status.
check() {
  local source=$1
  local name=$2

  rm -f "$build/$name.c" "$build/$name" "$build/$name.log"

  if ! rumur --quiet --threads "$threads" --output "$build/$name.c" "$source" \
       > "$build/$name.gen.log" 2>&1; then
    cat "$build/$name.gen.log"
    fail "$name: rumur could not generate the verifier"
  fi

  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
       > "$build/$name.cc.log" 2>&1; then
    cat "$build/$name.cc.log"
    fail "$name: the verifier did not compile"
  fi

  local start=$SECONDS
  timeout "$limit" "$build/$name" --colour off > "$build/$name.log" 2>&1
  status=$?
  elapsed=$((SECONDS - start))

  if [ "$status" -eq 124 ]; then
    fail "$name: not finished in $limit s"
  fi
  if [ "$status" -gt 128 ]; then
    fail "$name: verifier killed by signal $((status - 128))"
  fi
}

summary() {
  grep -m1 -o '[0-9]* states, [0-9]* rules fired' "$build/$1.log"
}

# =============================================================================
# Tools
# =============================================================================

command -v rumur > /dev/null || fail "rumur not found"
command -v cc > /dev/null || fail "cc not found"
command -v timeout > /dev/null || fail "timeout not found"
mkdir -p "$build" || fail "cannot create $build"

# =============================================================================
# Fault cases
# =============================================================================

# Every case must stop on its own error, not on a build problem or a timeout.
if [ "${1:-}" = "--selftest" ]; then
  for name in $(printf '%s\n' "${!expected[@]}" | sort); do
    patch_file="$cases/$name.patch"
    [ -f "$patch_file" ] || fail "$name: case patch missing"
    model=$(sed -n 's|^--- a/\(.*\)\.m$|\1|p' "$patch_file")
    [ -f "$here/$model.m" ] || fail "$name: no model named in the patch"
    source="$build/$name.m"
    cp "$here/$model.m" "$source"
    patch --quiet "$source" < "$patch_file" || fail "$name: the patch does not apply"
    check "$source" "$name"
    if [ "$status" -eq 0 ] || grep -q 'No error found' "$build/$name.log"; then
      fail "$name: the fault was not found"
    fi
    if ! grep -qF "${expected[$name]}" "$build/$name.log"; then
      grep -A2 'error trace for' "$build/$name.log"
      fail "$name: stopped on another error than expected"
    fi
    echo "PASS $name: fault found ($(summary "$name"), $elapsed s)"
  done
  exit 0
fi

[ $# -eq 0 ] || fail "unknown option $1"

# =============================================================================
# Models
# =============================================================================

errors=0
for name in "${models[@]}"; do
  check "$here/$name.m" "$name"
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    grep -A2 'error trace for' "$build/$name.log"
    echo "FAIL $name: see $build/$name.log"
    errors=$((errors + 1))
    continue
  fi
  echo "PASS $name: no error ($(summary "$name"), $elapsed s)"
done

[ "$errors" -eq 0 ] || exit 1
