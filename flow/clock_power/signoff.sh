#!/usr/bin/env bash
# sign-off of release 1.2 and the project's own checks on it
# The chip takes release 1.2's views in place of release 1.1's.
cd "$(dirname "$0")/../.."
exec bash scripts/variant_signoff.sh clock_power signoff/askeaton_clock_power.toml build/eco_iterations/design.json \
  views/eco_iterations/askeaton.lef
