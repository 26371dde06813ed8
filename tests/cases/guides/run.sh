#!/usr/bin/env bash
# route_from_placement on one placement from two databases (run.tcl): one whose access
# points pin access wrote on that placement and one whose access points stem from an
# earlier orientation of a cell. The access points and the guides must come out the same from both.
# Usage: run.sh WORK_DIR [stand_in]; with stand_in the route runs on the access points
# as it finds them, and the check is to fail.
set -eu
here=$(cd "$(dirname "$0")" && pwd)
work=$1
stand_in=0
if [ "${2:-}" = stand_in ]; then stand_in=1; fi
rm -rf "$work"
mkdir -p "$work"
openroad=${OPENROAD:-openroad}
run() {
  "$openroad" -no_init -no_splash -threads 2 -exit "$here/run.tcl" > "$work/$1.log" 2>&1 || {
    tail -5 "$work/$1.log"; echo "guides case: step $1 failed"; exit 1; }
  grep -q "GUIDES-CASE-OK" "$work/$1.log" || { echo "guides case: step $1 printed no GUIDES-CASE-OK"; exit 1; }
}
STEP=place OUT_DIR=$work run place
for db in fresh turned; do
  STEP=route STAND_IN=$stand_in IN_DB=$work/$db.odb ACCESS=$work/$db.access GUIDES=$work/$db.guide run route_$db
done
test -s "$work/fresh.guide" -a -s "$work/turned.guide" || { echo "guides case: no guides written"; exit 1; }
if ! cmp -s "$work/fresh.access" "$work/turned.access"; then
  diff "$work/fresh.access" "$work/turned.access" | head -6
  echo "guides case: access points differ between the two databases"
  exit 1
fi
if ! cmp -s "$work/fresh.guide" "$work/turned.guide"; then
  echo "guides case: guides differ between the two databases"
  exit 1
fi
echo "guides case: access points and guides the same from both databases ($(wc -l < "$work/fresh.access") access points)"
