#!/usr/bin/env bash
# =============================================================================
# selftest.sh : bad inputs that the project checks must fail
# =============================================================================
#
# Usage: scripts/selftest.sh cells ODB | top_floorplan ODB | chains | shift
#        scripts/selftest.sh flat TOP_V PART_V TOP_SPEF PART_SPEF
#        scripts/selftest.sh ir TOP_ODB TOP_REPORT
#        scripts/selftest.sh bumps TOP_PDN_ODB
#        scripts/selftest.sh drc_rules

set -u -o pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-2}
python=${PYTHON:-python3}
work=build/checks/selftest
mkdir -p "$work"
status=0

# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------

expected_item() {
  sed -n 's/^# expect: FAIL \([a-z_]*\).*/\1/p' "$1"
}

# must_fail LABEL ITEM COMMAND...: the command must exit non-zero and print
# a FAIL line for the item.
must_fail() {
  local label=$1 item=$2 output
  shift 2
  if output=$("$@" 2>&1); then
    echo "SELFTEST $label: the check passed a bad input"
    status=1
  elif grep -q "^FAIL $item:" <<<"$output"; then
    echo "SELFTEST $label: fails as expected"
    grep -m 1 "^FAIL $item:" <<<"$output"
  else
    echo "SELFTEST $label: failed, but not on $item"
    grep -E '^(FAIL|Error)' <<<"$output" | head -5
    status=1
  fi
}

must_pass() {
  local label=$1 output
  shift
  if output=$("$@" 2>&1); then
    echo "SELFTEST $label: clean input passes"
  else
    echo "SELFTEST $label: the clean input fails, so the cases prove nothing"
    grep -E '^(FAIL|Error)' <<<"$output" | head -5
    status=1
  fi
}

openroad_check() {
  local script=$1 odb=$2 case_file=${3:-}
  CHECK_ODB=$odb CHECK_CASE=$case_file CHECK_SETTINGS=flow/settings/glu_top.tcl openroad -exit -no_init -threads "$threads" "$script"
}

patched() {
  local base=$1 patch_file=$2 target=$3
  cp "$base" "$target" && patch --quiet "$target" < "$patch_file"
}

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

case "${1:-}" in
  cells|top_floorplan)
    [[ $# -eq 2 ]] || { sed -n '6,7p' "$0"; exit 2; }
    script=scripts/check_$1.tcl
    [[ $1 == cells ]] && prefix=cells || prefix=top_floorplan
    must_pass "$prefix on $2" openroad_check "$script" "$2"
    for case_file in tests/cases/${prefix}_*.tcl; do
      must_fail "$case_file" "$(expected_item "$case_file")" openroad_check "$script" "$2" "$case_file"
    done
    must_fail "$prefix on a missing database" input openroad_check "$script" "$work/missing.odb"
    ;;

  chains)
    base=tests/cases/scan_engine.v
    must_pass "$base" "$python" scripts/scan_chains.py --top scan_top "$base"
    for case_file in tests/cases/scan_*.patch; do
      target=$work/$(basename "$case_file" .patch).v
      patched "$base" "$case_file" "$target" || { echo "SELFTEST $case_file does not apply"; status=1; continue; }
      must_fail "$case_file" "$(expected_item "$case_file")" \
        "$python" scripts/scan_chains.py --top scan_top "$target"
    done

    # One chain of 301 flops, over the specification's 300
    long=$work/scan_long.v
    {
      echo "module scan_long (clk, scan_en, scan_in, scan_out);"
      echo "  input clk; input scan_en; input [0:0] scan_in; output [0:0] scan_out;"
      echo "  wire [301:0] q;"
      echo "  assign q[0] = scan_in[0];"
      for i in $(seq 1 301); do
        echo "  SDFHx1_ASAP7_75t_R r$i (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q[$((i - 1))]), .QN(q[$i]));"
      done
      echo "  assign scan_out[0] = q[301];"
      echo "endmodule"
    } > "$long"
    must_fail "301-flop chain" chain_length "$python" scripts/scan_chains.py --top scan_long "$long"

    head -c 2000 "$base" > "$work/scan_cut.v"
    must_fail "cut netlist" input "$python" scripts/scan_chains.py --top scan_top "$work/scan_cut.v"
    ;;

  shift)
    base=tests/cases/scan_engine.v
    must_pass "$base" "$python" scripts/scan_shift.py --top scan_top --work "$work/shift_clean" "$base"
    for case_file in tests/cases/shift_*.patch; do
      name=$(basename "$case_file" .patch)
      patched "$base" "$case_file" "$work/$name.v" || { echo "SELFTEST $case_file does not apply"; status=1; continue; }
      must_fail "$case_file" "$(expected_item "$case_file")" \
        "$python" scripts/scan_shift.py --top scan_top --work "$work/$name" "$work/$name.v"
    done
    must_fail "shift on a missing netlist" input \
      "$python" scripts/scan_shift.py --top scan_top --work "$work/shift_missing" "$work/missing.v"
    ;;

  ir)
    [[ $# -eq 3 ]] || { sed -n '6,8p' "$0"; exit 2; }
    ir() {
      "$python" scripts/ir_spread.py --odb "$1" --report "$2" --work "$work/ir_$3" --threads "$threads" "${@:4}"
    }
    must_pass "ir_spread on $2" ir "$2" "$3" clean
    must_fail "partitions drawing eight times their power" ir_spread ir "$2" "$3" scaled --scale 8
    must_fail "ir_spread on a missing database" input ir "$work/missing.odb" "$3" missing
    ;;

  bumps)
    [[ $# -eq 2 ]] || { sed -n '6,9p' "$0"; exit 2; }
    cp signoff/glu_top.toml "$work/bumps.toml"
    bumps() {
      DESIGN=glu_top BUILD_DIR=$work/bumps SETTINGS=flow/settings/glu_top.tcl BUMPS_ODB=$1 \
        BUMPS_CONFIG=$work/bumps.toml BUMPS_CASE=${2:-} openroad -exit -no_init -threads 1 scripts/bumps.tcl
    }
    must_pass "bumps on $2" bumps "$2"
    for case_file in tests/cases/bumps_*.tcl; do
      must_fail "$case_file" "$(expected_item "$case_file")" bumps "$2" "$case_file"
    done
    must_fail "bumps on a missing database" input bumps "$work/missing.odb"
    ;;

  flat)
    [[ $# -eq 5 ]] || { sed -n '6,7p' "$0"; exit 2; }
    flat_work=${FLAT_SELFTEST_DIR:-$work/flat}
    flat() {
      FLAT_CORNER=SS FLAT_MODE=${mode:-func} FLAT_TOP_V=$1 FLAT_PART_V=$2 FLAT_TOP_SPEF=$3 FLAT_PART_SPEF=$4 \
        FLAT_REPORTS=$flat_work FLAT_CASE=${5:-} sta -exit -no_init -threads "$threads" scripts/flat_timing.tcl
    }
    must_fail "flat timing without the partition parasitics" input flat "$2" "$3" "$4" "$work/missing.spef"

    # Flat items carry the corner in capitals, which expected_item stops at
    for case_file in tests/cases/flat_*.tcl; do
      item=$(sed -n 's/^# expect: FAIL \([A-Za-z0-9_]*\).*/\1/p' "$case_file")
      must_fail "$case_file" "$item" flat "$2" "$3" "$4" "$5" "$case_file"
    done

    # One clock gate left held open in shift must fail both the clock count
    # and the gate guard, from one run.
    label="flat timing in shift with one clock gate left held open"
    if output=$(mode=shift FLAT_SELFTEST_HOLD_GATE=1 flat "$2" "$3" "$4" "$5" 2>&1); then
      echo "SELFTEST $label: the check passed a bad input"
      status=1
    elif grep -q '^FAIL flat_clocks_SS_shift:' <<<"$output" && grep -q '^FAIL input: .*held open' <<<"$output"; then
      echo "SELFTEST $label: fails as expected"
      grep -E '^(FLAT self-test|FAIL flat_clocks|FAIL input)' <<<"$output"
    else
      echo "SELFTEST $label: failed, but not on flat_clocks_SS_shift and the gate guard"
      grep -E '^(FAIL|Error)' <<<"$output" | head -5
      status=1
    fi
    ;;

  drc_rules)
    # Two M4 boxes 24 nm apart in x, then 48 nm apart: M4.S.2 asks 40 nm
    for gap in 24 48; do
      "$PYTHON_EXE" - "$work/drc_rules_$gap.gds" "$gap" <<'PY' || { echo "SELFTEST drc_rules: no test GDS"; exit 1; }
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("drc_rules_case")
m4 = layout.layer(40, 0)
gap = int(sys.argv[2])
top.shapes(m4).insert(db.Box(0, 0, 1000, 72))
top.shapes(m4).insert(db.Box(1000 + gap, 0, 2000 + gap, 72))
layout.write(sys.argv[1])
PY
    done
    rules() {
      "$python" scripts/drc_rules.py --gds "$1" --rules M4.S.2 --work "$work/drc_rules_$2" --threads 1
    }
    must_pass "drc_rules, M4 boxes 48 nm apart" rules "$work/drc_rules_48.gds" 48
    must_fail "drc_rules, M4 boxes 24 nm apart" rule/M4.S.2 rules "$work/drc_rules_24.gds" 24
    if output=$("$python" scripts/drc_rules.py --gds "$work/drc_rules_48.gds" --rules M4.S.99 \
                  --work "$work/drc_rules_unknown" --threads 1 2>&1); then
      echo "SELFTEST drc_rules with a rule that the deck lacks: the check passed"
      status=1
    else
      echo "SELFTEST drc_rules with a rule that the deck lacks: fails as expected"
      grep -m 1 '^ERROR' <<<"$output"
    fi
    ;;

  *)
    sed -n '6,7p' "$0"
    exit 2
    ;;
esac

exit $status
