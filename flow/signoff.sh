#!/usr/bin/env bash
# sign-off of the routed block and the project's own checks; each runs even when an earlier one failed
set -u
cd "$(dirname "$0")/.."

out=${SIGNOFF_OUT:-build/signoff/askeaton}
results=build/flow/results/ihp-sg13g2/askeaton/base
plan=build/flow/plan/base/askeaton.plan.json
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

signoff_run() {
  mkdir -p "$(dirname "$out")"
  # the first whole run sets the record that later runs are held to
  local record=""
  [ -f runs/signoff.csv ] || record="--record"
  signoff run signoff/askeaton.toml --out "$out" $record 2>&1 | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ $status -eq 0 ] && tail -1 "$out.log" | grep -Eq '^SIGNOFF PASS'
}

final_database() {
  for file in 1_2_yosys.v 6_final.odb 6_final.gds; do
    [ -s "$results/$file" ] || { echo "missing $results/$file"; return 1; }
  done
}

step database final_database
# the views first, so that sign-off compares the committed ones with them
step views make --no-print-directory views
step signoff signoff_run
step check_views python3 scripts/check_views.py --signoff-parasitics "$out/parasitics"
step fourstate python3 scripts/fourstate_check.py
step half_words python3 scripts/half_words_check.py
step floorplan openroad -python -exit -no_splash scripts/check_floorplan.py "$results/6_final.odb" "$plan"
step scan_shift python3 scripts/scan_shift_check.py "$results/6_final.odb"
step clocks make --no-print-directory clocks CHECK_ODB=6_final.odb
step idle_power python3 scripts/idle_power.py --odb "$results/6_final.odb"

echo "signoff:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
