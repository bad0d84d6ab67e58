#!/usr/bin/env bash
# sign-off of release 1.4, the 150 MHz grade with the reset and flush repair, and the project's own checks on it
# The chip takes it in place of the earlier releases, in release 1.0's socket.
cd "$(dirname "$0")/../.."
exec bash scripts/variant_signoff.sh grade_150mhz signoff/askeaton_150mhz.toml build/grade_150mhz/design.json \
  views/askeaton.lef
