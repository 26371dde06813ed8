#!/usr/bin/env bash
# flow/round_even/route_runs.sh with a stand-in for OpenROAD (stand_in_route.sh): a
# route that stops with DRT-1231 twice and then passes, one that always stops, and one
# that fails otherwise. Usage: run_route.sh WORK_DIR
set -eu
here=$(cd "$(dirname "$0")" && pwd)
runs=$here/../../../flow/round_even/route_runs.sh
work=$1
rm -rf "$work"
mkdir -p "$work"
expect_fail=$here/../../../flow/checks/expect_fail.sh

# two stops, then a route: the third run, with the grid moved by 2, writes the database
mkdir -p "$work/twice"
STAND_IN_STOPS=2 STAND_IN_OUT=$work/twice "$runs" "$work/twice" route.tcl "$here/stand_in_route.sh" -exit
test -f "$work/twice/eco_route.odb"
grep -q 'moved by 2' "$work/twice/eco_route.odb"
test -f "$work/twice/eco_route.log" -a -f "$work/twice/eco_route_shift1.log" -a -f "$work/twice/eco_route_shift2.log"
test ! -f "$work/twice/eco_route_shift3.log"
echo "route runs: two stops, then a route with the grid moved by 2"

# always stops
mkdir -p "$work/always"
"$expect_fail" 'stopped with DRT-1231 with the grid moved by each of 0 to 6 gcells' \
  env STAND_IN_STOPS=7 STAND_IN_OUT=$work/always "$runs" "$work/always" route.tcl "$here/stand_in_route.sh" -exit
test -f "$work/always/eco_route_shift6.log" -a ! -f "$work/always/eco_route.odb"

# another failure stops at once
mkdir -p "$work/other"
"$expect_fail" 'failed with the grid moved by 0 gcells, other than by a DRT-1231 stop' \
  env STAND_IN_STOPS=other STAND_IN_OUT=$work/other "$runs" "$work/other" route.tcl "$here/stand_in_route.sh" -exit
test ! -f "$work/other/eco_route_shift1.log"
echo "route runs: every case as expected"
