#!/usr/bin/env bash
# make signoff: releases 1.0, 1.1 and 1.2 built from an empty build folder, then the sign-off and the project's own
# checks of each. Release 1.0 and its ECO (release 1.1) are built in one line, and release 1.2, which needs only
# release 1.0's synthesis for its plan, beside them. Release 1.2's sign-off, which starts from release 1.1's final
# database, then runs beside those of releases 1.0 and 1.1. Each build keeps its own thread count (NUM_CORES), so
# its databases are those of a run alone. The side line writes build/signoff_clock_power.log, printed at the end.
set -u
cd "$(dirname "$0")/.."
make="make --no-print-directory"

$make clean || exit 1
$make place || exit 1
mkdir -p build
side=build/signoff_clock_power.log

# builds
$make clock-power > "$side" 2>&1 &
side_build=$!
status=0
for stage in cts grt route eco final eco-iterations; do
  $make $stage || { status=1; break; }
done
wait $side_build || { echo "release 1.2 build failed, see $side"; status=1; }
if [ $status -ne 0 ]; then
  tail -n 40 "$side"
  exit 1
fi

# sign-off and own checks, each script running all of its steps
bash flow/clock_power/signoff.sh >> "$side" 2>&1 &
side_signoff=$!
bash flow/signoff.sh || status=1
bash eco/iterations/signoff.sh || status=1
wait $side_signoff || status=1
echo "=== release 1.2 (build/signoff_clock_power.log)"
cat "$side"
exit $status
