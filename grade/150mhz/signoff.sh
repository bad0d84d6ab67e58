#!/usr/bin/env bash
# sign-off of release 1.3, the 150 MHz grade, and the project's own checks on it
# The chip takes the grade in release 1.2's place.
cd "$(dirname "$0")/../.."
exec bash scripts/variant_signoff.sh grade_150mhz signoff/askeaton_150mhz.toml build/grade_150mhz/design.json \
  views/clock_power/askeaton.lef
