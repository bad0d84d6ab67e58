#!/usr/bin/env bash
# continuous-integration steps; each runs even when an earlier one failed
set -u
cd "$(dirname "$0")/.."

placed_grade=build/flow/results/ihp-sg13g2/askeaton/grade_150mhz/3_3_place_gp.odb
design=build/grade_150mhz/design.json
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL"
  fi
}

verdict_ok() {
  local log=$1
  tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# the limits of the specification at 137 MHz, which release 1.0 was signed off to, with the design file they name
lock_checks() {
  signoff run signoff/askeaton.toml --only lock,design --out build/signoff/ci-lock > build/ci-lock.log 2>&1
  local status=$?
  cat build/ci-lock.log
  [ $status -eq 0 ] && verdict_ok build/ci-lock.log
}

# release 1.4's sources: release 1.1's with the grade's patches and the repair, with their model
source_copy() {
  python3 scripts/eco_source.py --patches eco/iterations --patches grade/150mhz --patches repair/resets \
    --out build/grade_150mhz || return 1
  (cd build/grade_150mhz/src && python3 model/askeaton_model.py --selftest)
}

function_checks() {
  signoff run signoff/askeaton_150mhz.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-function > build/ci-function.log 2>&1
  local status=$?
  cat build/ci-function.log
  [ $status -eq 0 ] && verdict_ok build/ci-function.log
}

early_checks() {
  local config=$1 database=$2 log=$3
  [ -f "$database" ] || { echo "no placed database: $database"; return 1; }
  signoff run "$config" --early "$database" --out "build/signoff/$(basename "$log" .log)" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && verdict_ok "$log"
}

mkdir -p build
step model python3 model/askeaton_model.py --selftest
step lock lock_checks
step source source_copy
step function function_checks
step fourstate python3 scripts/fourstate_check.py --design "$design" --out build/fourstate_grade
step half_words python3 scripts/half_words_check.py --design "$design" --out build/half_words_grade
step reset_data_selftest python3 scripts/reset_data_check.py --selftest --out build/reset_data_selftest
step reset_data python3 scripts/reset_data_check.py --design "$design" --out build/reset_data_grade
step views_selftest python3 scripts/check_views.py --selftest
step views_order_selftest python3 scripts/liberty_order.py --selftest
step views_order python3 scripts/liberty_order.py --check --order core_clk,cfg_clk views/askeaton_*.lib \
  views/eco_iterations/askeaton_*.lib views/clock_power/askeaton_*.lib views/grade_150mhz/askeaton_*.lib
step gate_activity_selftest python3 scripts/gate_activity.py --selftest
step lef_pins_selftest python3 scripts/lef_pins_check.py --selftest
step lef_pins python3 scripts/lef_pins_check.py --reference views/askeaton.lef --lef views/grade_150mhz/askeaton.lef
# release 1.4 places from its own sources on the plan of release 1.0's synthesis
step plan_synthesis make --no-print-directory synth
step flow make --no-print-directory ci-flow FLOW_VARIANT=grade_150mhz
step early early_checks signoff/askeaton_150mhz.toml "$placed_grade" build/ci-early-grade.log

echo "ci:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
