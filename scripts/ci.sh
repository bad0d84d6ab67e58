#!/usr/bin/env bash
# continuous-integration steps; each runs even when an earlier one failed
set -u
cd "$(dirname "$0")/.."

placed=build/flow/results/ihp-sg13g2/askeaton/base/3_3_place_gp.odb
placed_clock_power=build/flow/results/ihp-sg13g2/askeaton/clock_power/3_3_place_gp.odb
placed_grade=build/flow/results/ihp-sg13g2/askeaton/grade_150mhz/3_3_place_gp.odb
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

function_checks() {
  signoff run signoff/askeaton.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-function > build/ci-function.log 2>&1
  local status=$?
  cat build/ci-function.log
  [ $status -eq 0 ] && verdict_ok build/ci-function.log
}

# the patched sources of the release 1.1 ECO: their lock, design and bench
eco_function_checks() {
  python3 scripts/eco_source.py --patches eco/iterations --out build/eco_iterations || return 1
  (cd build/eco_iterations/src && python3 model/askeaton_model.py --selftest) || return 1
  signoff run signoff/askeaton_eco_iterations.toml --only lock,design,bench \
    --out build/signoff/ci-eco-function > build/ci-eco-function.log 2>&1
  local status=$?
  cat build/ci-eco-function.log
  [ $status -eq 0 ] && verdict_ok build/ci-eco-function.log
}

# the grade's sources, release 1.1's with the grade's patches: their lock, design and bench at 6.666 ns
grade_function_checks() {
  python3 scripts/eco_source.py --patches eco/iterations --patches grade/150mhz --out build/grade_150mhz || return 1
  signoff run signoff/askeaton_150mhz.toml --only lock,design,bench \
    --out build/signoff/ci-grade-function > build/ci-grade-function.log 2>&1
  local status=$?
  cat build/ci-grade-function.log
  [ $status -eq 0 ] && verdict_ok build/ci-grade-function.log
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
step function function_checks
step eco_function eco_function_checks
step fourstate python3 scripts/fourstate_check.py
step half_words python3 scripts/half_words_check.py
step views_selftest python3 scripts/check_views.py --selftest
step views_order_selftest python3 scripts/liberty_order.py --selftest
step views_order python3 scripts/liberty_order.py --check --order core_clk,cfg_clk views/askeaton_*.lib \
  views/eco_iterations/askeaton_*.lib views/clock_power/askeaton_*.lib views/grade_150mhz/askeaton_*.lib
step gate_activity_selftest python3 scripts/gate_activity.py --selftest
step lef_pins_selftest python3 scripts/lef_pins_check.py --selftest
step lef_pins python3 scripts/lef_pins_check.py --reference views/eco_iterations/askeaton.lef \
  --lef views/clock_power/askeaton.lef
step lef_pins_grade python3 scripts/lef_pins_check.py --reference views/clock_power/askeaton.lef \
  --lef views/grade_150mhz/askeaton.lef
step flow make --no-print-directory ci-flow
step early early_checks signoff/askeaton.toml "$placed" build/ci-early.log
# release 1.2 places from release 1.1's sources on release 1.0's plan, so it follows release 1.0's steps
step flow_clock_power make --no-print-directory ci-flow FLOW_VARIANT=clock_power
step early_clock_power early_checks signoff/askeaton_clock_power.toml "$placed_clock_power" \
  build/ci-early-clock-power.log
# release 1.3, the 150 MHz grade, places from its own sources on release 1.0's plan
step grade_function grade_function_checks
step fourstate_grade python3 scripts/fourstate_check.py --design build/grade_150mhz/design.json \
  --out build/fourstate_grade
step flow_grade make --no-print-directory ci-flow FLOW_VARIANT=grade_150mhz
step early_grade early_checks signoff/askeaton_150mhz.toml "$placed_grade" build/ci-early-grade.log

echo "ci:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
