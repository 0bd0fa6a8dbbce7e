#!/bin/bash
# SLVT share of a level's database against the specification's 25%:
# tests/slvt_share.sh lane|top [--break]. SLVT_ODB names the database (the
# level's final one by default), SLVT_WORK the folder of the log. With
# --break the check runs on the same database with its LVT and RVT cells
# changed to SLVT in memory, and passes only if the check fails there.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
mode=${2:-}
if [[ ! $level =~ ^(lane|top)$ || ! $mode =~ ^(|--break)$ ]]; then
  echo "usage: $0 lane|top [--break]" >&2
  exit 2
fi
design=vxe_$level
odb=${SLVT_ODB:-$root/build/$design/results/asap7/$design/base/6_final.odb}
if [ ! -s "$odb" ]; then
  echo "slvt_share: $level FAIL, missing $odb"
  exit 1
fi
command -v openroad > /dev/null || { echo "slvt_share: $level FAIL, openroad not found"; exit 1; }
work=${SLVT_WORK:-$root/build/slvt_share/$level}${mode:+/break}
mkdir -p "$work"
log=$work/run.log

status=0
SLVT_ODB=$odb SLVT_BREAK=${mode:+1} timeout 600 openroad -exit -no_init -no_splash -threads 1 \
  "$root/tests/slvt_share.tcl" > "$log" 2>&1 || status=$?
grep '^slvt_share:' "$log" || true

if [ -z "$mode" ]; then
  if [ "$status" = 0 ] && grep -q '^slvt_share: PASS$' "$log"; then
    exit 0
  fi
  echo "slvt_share: $level FAIL on $odb, see $log"
  exit 1
fi
if [ "$status" != 0 ] && grep -q '^slvt_share: fault case: [1-9]' "$log" \
    && grep -q '^slvt_share: FAIL$' "$log" && ! grep -q 'cells of no known Vt' "$log"; then
  echo "slvt_share: PASS, the fault case was found over the limit"
  exit 0
fi
echo "slvt_share: the fault case was not found, see $log"
exit 1
