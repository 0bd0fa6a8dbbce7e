#!/bin/bash
# Scan input reach and scan output drivers of a level's final database: tests/scan_ports.sh lane|top [--break]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
mode=${2:-}
if [[ ! $level =~ ^(lane|top)$ || ! $mode =~ ^(|--break)$ ]]; then
  echo "usage: $0 lane|top [--break]" >&2
  exit 2
fi
design=vxe_$level
odb=${SCAN_PORTS_ODB:-$root/build/$design/results/asap7/$design/base/6_final.odb}
if [ ! -f "$odb" ]; then
  echo "scan_ports: missing $odb" >&2
  exit 1
fi
work=${SCAN_PORTS_WORK:-$root/build/scan_ports/$level}${mode:+/break}
mkdir -p "$work"

# In fault mode one scan input also feeds a flop's D pin and one scan output
# takes a functional gate's output, and the check must fail on those two
# ports alone.
broken=""
broken_out=""
if [ "$mode" = --break ]; then
  broken=$([ "$level" = lane ] && echo "scan_in[0]" || echo "scan_in[32]")
  broken_out=$([ "$level" = lane ] && echo "scan_out[1]" || echo "scan_out[33]")
fi
status=0
SCAN_PORTS_ODB=$odb SCAN_PORTS_BREAK=$broken SCAN_PORTS_BREAK_OUT=$broken_out openroad -exit -no_init -no_splash -threads 1 \
  "$root/tests/scan_ports.tcl" > "$work/run.log" 2>&1 || status=$?
grep '^scan_ports:' "$work/run.log" || true

if [ -z "$broken" ]; then
  if [ "$status" = 0 ] && grep -q '^scan_ports: PASS$' "$work/run.log"; then
    exit 0
  fi
  echo "scan_ports: $level FAIL, see $work/run.log"
  exit 1
fi
failures=$(grep -c '^scan_ports: scan_\(in\|out\)[^ ]* \(reaches\|is driven\|drives\|has\)' "$work/run.log" || true)
if [ "$status" != 0 ] && [ "$failures" = 2 ] && grep -q "^scan_ports: FAIL$" "$work/run.log" \
    && grep -qF "scan_ports: $broken reaches" "$work/run.log" \
    && grep -qF "scan_ports: $broken_out is driven by" "$work/run.log"; then
  echo "scan_ports: PASS, the faults on $broken and $broken_out were found"
  exit 0
fi
echo "scan_ports: the faults on $broken and $broken_out were not found alone, see $work/run.log"
exit 1
