#!/usr/bin/env bash
# continuous-integration steps; each runs even when an earlier one failed
set -u
cd "$(dirname "$0")/.."

placed=build/flow/results/ihp-sg13g2/askeaton/base/3_3_place_gp.odb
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

early_checks() {
  [ -f "$placed" ] || { echo "no placed database: $placed"; return 1; }
  signoff run signoff/askeaton.toml --early "$placed" > build/ci-early.log 2>&1
  local status=$?
  cat build/ci-early.log
  [ $status -eq 0 ] && verdict_ok build/ci-early.log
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
  views/eco_iterations/askeaton_*.lib
step flow make --no-print-directory ci-flow
step early early_checks

echo "ci:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
