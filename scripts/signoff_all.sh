#!/usr/bin/env bash
# make signoff: releases 1.0, 1.1, 1.2 and 1.3 built from an empty build folder, then the sign-off and the project's
# own checks of each. Release 1.0 and its ECO (release 1.1) are built in one line, and releases 1.2 and 1.3, which
# need only release 1.0's synthesis for their plan, in two lines beside it. Their sign-offs then run side by side;
# release 1.3's starts from release 1.2's final database. Each build keeps its own thread count (NUM_CORES), so its
# databases are those of a run alone. The side lines write build/signoff_clock_power.log and
# build/signoff_grade_150mhz.log, printed at the end.
set -u
cd "$(dirname "$0")/.."
make="make --no-print-directory"

$make clean || exit 1
$make place || exit 1
mkdir -p build
clock_power=build/signoff_clock_power.log
grade=build/signoff_grade_150mhz.log

# builds
$make clock-power > "$clock_power" 2>&1 &
clock_power_build=$!
$make grade-150mhz > "$grade" 2>&1 &
grade_build=$!
status=0
for stage in cts grt route eco final eco-iterations; do
  $make $stage || { status=1; break; }
done
wait $clock_power_build || { echo "release 1.2 build failed, see $clock_power"; tail -n 40 "$clock_power"; status=1; }
wait $grade_build || { echo "release 1.3 build failed, see $grade"; tail -n 40 "$grade"; status=1; }
[ $status -eq 0 ] || exit 1

# sign-off and own checks, each script running all of its steps
bash flow/clock_power/signoff.sh >> "$clock_power" 2>&1 &
clock_power_signoff=$!
bash grade/150mhz/signoff.sh >> "$grade" 2>&1 &
grade_signoff=$!
bash flow/signoff.sh || status=1
bash eco/iterations/signoff.sh || status=1
wait $clock_power_signoff || status=1
wait $grade_signoff || status=1
echo "=== release 1.2 ($clock_power)"
cat "$clock_power"
echo "=== release 1.3 ($grade)"
cat "$grade"
exit $status
