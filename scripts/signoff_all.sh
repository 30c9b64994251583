#!/usr/bin/env bash
# Whole sign-off of both levels
#
# Usage: scripts/signoff_all.sh  (from make signoff; see the Makefile for the
# variables it passes)
set -uo pipefail

cores=${SIGNOFF_CORES:-8}
release=${SIGNOFF_RELEASE:+--release}
shift_power=(-D "power_run=test=shift +period_ns=5" -D power_mode=shift
  -D power_from=shift_start_ns -D power_to=shift_end_ns)
make=${MAKE:-make}
logs=build/signoff/logs
mkdir -p "$logs"
failed=()

# Runs one step with its output in its own log and keeps its result.
step() {
  local name=$1
  shift
  local begin=$(date +%s)
  echo "signoff: start $name: $*"
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "signoff: passed $name ($(( ($(date +%s) - begin) / 60 )) min)"
  else
    echo "signoff: FAILED $name ($(( ($(date +%s) - begin) / 60 )) min), see $logs/$name.log"
    echo "$name" >>"$logs/failed"
  fi
  grep -E '^SIGNOFF ' "$logs/$name.log" | sed "s/^/signoff: $name: /"
}
rm -f "$logs/failed"

# tile layout and views, which the top reads
step views-tile $make views-tile

# The tile's whole run goes alongside the top's layout, which needs only the
# tile's views, and alongside the project's own checks on that layout. Flat
# timing starts once the top's layout is built and goes on beside the top's
# whole run, so that it does not hold that run back; its sessions of 4 to
# 9.4 GB and the top's run (up to 19 GB) stay within memory at FLAT_JOBS=2.
# The top's shift-mode drop waits for flat timing, for the same reason.
step signoff-tile signoff run signoff/prs_tile.toml -j "$cores" $release --out build/signoff/prs_tile &
tile_run=$!
step views-top $make views-top sources-top
step flat $make -j "${FLAT_JOBS:-2}" flat-timing &
flat_run=$!
step scan $make scan-tile scan-top scan-routed
step check-targets $make check-targets
step clock-tile $make clock-report CLOCK_LEVEL=tile
step clock-top $make clock-report CLOCK_LEVEL=top
# The tile's shift-mode drop compiles its own gate-level model (about 20
# minutes on one core in release-1.0), so it runs on beside the top's run
# rather than hold it back.
step ir-shift-tile signoff run signoff/prs_tile.toml -j 4 --only power,ir "${shift_power[@]}" \
  --out build/signoff/ir-shift-tile &
ir_tile_run=$!
wait "$tile_run"

# the top's whole run, and its shift-mode drop beside it once flat timing
# has ended
step signoff-top signoff run signoff/prs_top.toml -j "$cores" $release --out build/signoff/prs_top &
top_run=$!
wait "$flat_run"
step ir-shift-top signoff run signoff/prs_top.toml -j 4 --only power,ir "${shift_power[@]}" \
  --out build/signoff/ir-shift-top
wait "$top_run"
wait "$ir_tile_run"

if [[ -s $logs/failed ]]; then
  echo "signoff: failed: $(tr '\n' ' ' <"$logs/failed")"
  exit 1
fi
echo "signoff: every step passed"
