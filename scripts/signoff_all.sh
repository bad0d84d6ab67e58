#!/usr/bin/env bash
# make signoff: release 1.4 built from an empty build folder beside release 1.0's database, then its sign-off and the
# project's own checks. Release 1.0 is built first as far as its synthesis, which gives both releases their plan; its
# final database is the start of release 1.4's frozen check. Each build keeps its own thread count (NUM_CORES), so its
# databases are those of a run alone. The release 1.4 line writes build/signoff_grade_150mhz.log, printed at the end.
set -u
cd "$(dirname "$0")/.."
make="make --no-print-directory"

$make clean || exit 1
$make synth || exit 1
mkdir -p build
grade=build/signoff_grade_150mhz.log

# builds
$make grade-150mhz > "$grade" 2>&1 &
grade_build=$!
status=0
for stage in place cts grt route eco final; do
  $make $stage || { status=1; break; }
done
wait $grade_build || { echo "release 1.4 build failed, see $grade"; tail -n 40 "$grade"; status=1; }
[ $status -eq 0 ] || exit 1

# sign-off and own checks, all of their steps
bash grade/150mhz/signoff.sh >> "$grade" 2>&1 || status=1
echo "=== release 1.4 ($grade)"
cat "$grade"
exit $status
