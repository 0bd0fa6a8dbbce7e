#!/bin/bash
# Bench run at every accepted LINEAR_COLUMNS value, on copies of rtl/
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
jobs=${JOBS:-3}
work=$(mktemp -d /tmp/vxe_columns.XXXXXX)
trap 'rm -rf "$work"' EXIT

# The clock gate instantiates a kit cell, so its model comes from the PDK.
if [ ! -f "$cells" ]; then
  echo "columns: no ASAP7 cell models at $cells" >&2
  exit 1
fi

failed=0
for columns in 1 2 3 4; do
  copy=$work/$columns
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  sed -i -E "s/(localparam int LINEAR_COLUMNS = )[0-9]+;/\1$columns;/" "$copy/rtl/vxe_pkg.sv"
  if ! grep -q "LINEAR_COLUMNS = $columns;" "$copy/rtl/vxe_pkg.sv"; then
    echo "columns $columns: LINEAR_COLUMNS not found in vxe_pkg.sv" >&2
    failed=1
    continue
  fi

  sources=("$copy/rtl/vxe_pkg.sv")
  for file in "$copy"/rtl/*.sv; do
    [ "$file" = "$copy/rtl/vxe_pkg.sv" ] || sources+=("$file")
  done

  # The run is short, so unoptimized C++ saves most of the time.
  start=$SECONDS
  if ! verilator --binary --timing -Wno-fatal --build-jobs "$jobs" --top-module vxe_top_tb \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      -I"$copy/rtl" "${sources[@]}" "$root/tb/fakeram_256x64.v" -v "$cells" \
      "$root/tb/vxe_model_pkg.sv" "$root/tb/vxe_top_tb.sv" \
      --Mdir "$copy/obj" > "$copy/build.log" 2>&1; then
    grep -m 5 "%Error" "$copy/build.log" >&2 || true
    echo "columns $columns: build failed" >&2
    failed=1
    continue
  fi

  # the bench runs from the project's root, as in sign-off
  (cd "$root" && "$copy/obj/Vvxe_top_tb" +test=columns +period_ns=1) > "$copy/run.log" 2>&1 || true
  verdict=$(grep -E "^(BENCH PASS|BENCH FAIL)" "$copy/run.log" | tail -n 1 || true)
  echo "columns $columns: ${verdict:-no verdict} ($((SECONDS - start)) s)"
  if [ "$verdict" != "BENCH PASS" ]; then
    grep -m 5 -E "ERROR|%Error" "$copy/run.log" >&2 || true
    failed=1
  fi
done

exit $failed
