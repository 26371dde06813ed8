#!/usr/bin/env bash
# A stand-in for OpenROAD running the ECO's route stage, for run_route.sh: it logs a
# DRT-1231 stop (FLW-0219) while GRID_SHIFT is below STAND_IN_STOPS, another error where
# STAND_IN_STOPS is "other", and otherwise writes STAND_IN_OUT/eco_route.odb.
set -eu
log=
while [ $# -gt 0 ]; do
  if [ "$1" = -log ]; then
    log=$2
    shift
  fi
  shift
done
test -n "$log"
if [ "$STAND_IN_STOPS" = other ]; then
  echo "[ERROR DRT-0009] some other stop" > "$log"
  exit 1
fi
if [ "$GRID_SHIFT" -lt "$STAND_IN_STOPS" ]; then
  echo "[ERROR FLW-0219] the detailed router stopped on u_old/SI (DRT-1231) with the gcell grid moved by $GRID_SHIFT gcells" > "$log"
  exit 1
fi
echo "routed with the gcell grid moved by $GRID_SHIFT gcells" > "$STAND_IN_OUT/eco_route.odb"
echo "routed" > "$log"
