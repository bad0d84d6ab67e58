#!/usr/bin/env bash
# sign-off of a release built as a flow variant from a patched copy of the sources, and the project's own checks on
# it; each runs even when an earlier one failed
# usage: scripts/variant_signoff.sh VARIANT CONFIGURATION DESIGN_JSON REFERENCE_LEF
set -u
cd "$(dirname "$0")/.."

variant=$1
config=$2
design=$3
reference=$4
name=$(basename "$config" .toml)
out=${SIGNOFF_OUT:-build/signoff/$name}
results=build/flow/results/ihp-sg13g2/askeaton/$variant
views=build/views_$variant
plan=build/flow/plan/base/askeaton.plan.json
source scripts/signoff_steps.sh

final_database() {
  for file in 1_2_yosys.v 6_final.odb 6_final.gds; do
    [ -s "$results/$file" ] || { echo "missing $results/$file"; return 1; }
  done
  [ -s "$design" ] || { echo "missing $design"; return 1; }
}

step database final_database
step views make --no-print-directory views-variant FLOW_VARIANT="$variant" VIEWS_DIR="$PWD/$views"
# the chip drops the views in with its floorplan unchanged
step lef_pins python3 scripts/lef_pins_check.py --reference "$reference" --lef "$views/askeaton.lef"
step signoff signoff_run "$config" "$name" "$out"
step check_views python3 scripts/check_views.py --views "$views" --results "$results" \
  --signoff-parasitics "$out/parasitics" --work "build/check_views_$variant"
step fourstate python3 scripts/fourstate_check.py --design "$design" --out "build/fourstate_$variant"
step half_words python3 scripts/half_words_check.py --design "$design" --out "build/half_words_$variant"
step reset_data python3 scripts/reset_data_check.py --design "$design" --out "build/reset_data_$variant"
step floorplan openroad -python -exit -no_splash scripts/check_floorplan.py "$results/6_final.odb" "$plan"
step scan_shift python3 scripts/scan_shift_check.py "$results/6_final.odb" --out "build/scan_$variant"
step clocks make --no-print-directory clocks CHECK_ODB=6_final.odb FLOW_VARIANT="$variant"
step tree_power make --no-print-directory tree-power CHECK_ODB=6_final.odb FLOW_VARIANT="$variant"
step idle_power python3 scripts/idle_power.py --odb "$results/6_final.odb" --design "$design" \
  --out "build/idle_power_$variant"

tally "$name"
