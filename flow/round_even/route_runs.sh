#!/usr/bin/env bash
# The ECO's route stage, run again in a new session with the router's workers moved by
# one gcell more (GRID_SHIFT) wherever the detailed router stopped with DRT-1231, which
# the stage reports as FLW-0219 (flow/round_even/route.tcl); six moves at most. Any
# other failure stops at once.
# Usage: route_runs.sh LOG_DIR SCRIPT COMMAND...; each run is COMMAND... -log LOG SCRIPT
# with GRID_SHIFT set, logging to LOG_DIR/eco_route.log and then eco_route_shiftN.log.
set -u
log_dir=$1
script=$2
shift 2
for grid_shift in 0 1 2 3 4 5 6; do
  log=$log_dir/eco_route.log
  if [ "$grid_shift" -gt 0 ]; then
    log=$log_dir/eco_route_shift$grid_shift.log
  fi
  rm -f "$log"
  if GRID_SHIFT=$grid_shift "$@" -log "$log" "$script"; then
    exit 0
  fi
  if ! grep -q 'ERROR FLW-0219.*(DRT-1231)' "$log" 2>/dev/null; then
    echo "route_runs: the route failed with the grid moved by $grid_shift gcells, other than by a DRT-1231 stop ($log)" >&2
    exit 1
  fi
  echo "route_runs: the router stopped with DRT-1231 with the grid moved by $grid_shift gcells; running again" >&2
done
echo "route_runs: the router stopped with DRT-1231 with the grid moved by each of 0 to 6 gcells" >&2
exit 1
