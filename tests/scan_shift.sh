#!/bin/bash
# Scan shift simulation of a level's netlist: tests/scan_shift.sh lane|top [--break]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
level=${1:-}
mode=${2:-}
if [[ ! $level =~ ^(lane|top)$ || ! $mode =~ ^(|--break)$ ]]; then
  echo "usage: $0 lane|top [--break]" >&2
  exit 2
fi

lane_netlist=${LANE_NETLIST:-$root/build/vxe_lane/results/asap7/vxe_lane/base/6_final.v}
lane_scan=${LANE_SCAN:-$(dirname "$lane_netlist")/scan}
top_netlist=${TOP_NETLIST:-$root/build/vxe_top/results/asap7/vxe_top/base/6_final.v}
top_scan=${TOP_SCAN:-$(dirname "$top_netlist")/scan}
work=${SCAN_SHIFT_BUILD:-$root/build/scan_shift/$level}${mode:+/break}
jobs=${JOBS:-4}

# netlists and chain files of the level
if [ "$level" = lane ]; then
  chains=4
  netlists=("$lane_netlist")
else
  chains=36
  netlists=("$lane_netlist" "$top_netlist")
fi
chain_file() {
  if [ "$1" -lt 32 ] && [ "$level" = top ]; then
    echo "$lane_scan/chain_$(($1 % 4)).txt"
  elif [ "$level" = top ]; then
    echo "$top_scan/chain_$1.txt"
  else
    echo "$lane_scan/chain_$1.txt"
  fi
}
missing=0
for file in "${netlists[@]}" $(for c in $(seq 0 $((chains - 1))); do chain_file "$c"; done); do
  if [ ! -f "$file" ]; then
    echo "scan_shift: missing $file" >&2
    missing=1
  fi
done
[ "$missing" = 0 ] || exit 1
mkdir -p "$work"

lengths=()
longest=0
for c in $(seq 0 $((chains - 1))); do
  length=$(grep -vc -e '^#' -e '^$' "$(chain_file "$c")")
  lengths+=("+length$c=$length")
  longest=$((length > longest ? length : longest))
done

# Fault mode. Swapping the SI nets of two flops of one chain, a third and two
# thirds of the way along, cuts the flops between them out into a loop of
# their own. That chain must come out a third short, and every other chain
# must pass.
broken=-1
if [ "$mode" = --break ]; then
  broken=${BREAK_CHAIN:-$([ "$level" = lane ] && echo 1 || echo 33)}
  if [ "$level" = top ] && [ "$broken" -lt 32 ]; then
    index=0
  else
    index=$((${#netlists[@]} - 1))
  fi
  copy=$work/broken_$(basename "${netlists[$index]}")
  flops=$(grep -v -e '^#' -e '^$' "$(chain_file "$broken")")
  third=$(($(wc -l <<< "$flops") / 3))
  python3 - "${netlists[$index]}" "$copy" "$(sed -n "$((third + 1))p" <<< "$flops")" \
    "$(sed -n "$((2 * third + 1))p" <<< "$flops")" <<'EOF'
import re
import sys

source, target, first, second = sys.argv[1:]
text = open(source).read()

def scan_input(name):
    name = name.replace("\\", "")
    cell = re.search(r"\s\\?" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
    pin = re.search(r"\.SI\(([^()]*)\)", cell.group(1))
    return cell.start(1) + pin.start(1), cell.start(1) + pin.end(1)

spans = sorted([scan_input(first), scan_input(second)])
(a0, a1), (b0, b1) = spans
text = text[:a0] + text[b0:b1] + text[a1:b0] + text[a0:a1] + text[b1:]
open(target, "w").write(text)
EOF
  netlists[$index]=$copy
  echo "scan_shift: SI of two flops of chain $broken swapped in $copy"
fi

# Cell models from the kit's Liberty functions, typical corner. Yosys skips
# the clock gates, whose latch is modelled here with the enable captured
# while CLK is low.
libs=$flow_home/platforms/asap7/lib/NLDM
script=""
for vt in R L SL; do
  for group in AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
      OA_${vt}VT_TT_nldm_211120.lib.gz SIMPLE_${vt}VT_TT_nldm_211120.lib.gz SEQ_${vt}VT_TT_nldm_220123.lib; do
    script+="read_liberty -ignore_miss_func $libs/asap7sc7p5t_$group; "
  done
done
yosys -q -p "$script write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1
for gate in $(grep -ohE 'cell \(ICG[A-Za-z0-9_]+\)' "$libs"/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib | tr -d '()' | cut -d' ' -f2); do
  cat >> "$work/cells.v" <<EOF
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done

# Build and run. Verilator is two-state and starts every flop at random, so
# an undriven scan input shows up as a wrong stream. SIMULATOR=icarus runs the
# same bench four-state, where it shows up as X, in under a minute for the
# lane and about 20 minutes for the top. DFG optimization takes most of
# Verilator's build time on the top and saves nothing on a run of a few
# thousand cycles.
cycles=$((longest + 128))
top=$([ "$level" = top ] && echo 1 || echo 0)
sources=("$work/cells.v" "$root/tb/fakeram_256x64.v" "${netlists[@]}" "$root/tests/scan_shift_tb.sv")
if [ "${SIMULATOR:-verilator}" = icarus ]; then
  build=(iverilog -g2012 -s scan_shift_tb -Pscan_shift_tb.TOP=$top -Pscan_shift_tb.CHAINS=$chains
    -Pscan_shift_tb.CYCLES=$cycles -o "$work/scan_shift.vvp" "${sources[@]}")
  run=(vvp -n "$work/scan_shift.vvp" "${lengths[@]}")
else
  build=(verilator --binary --timing -fno-dfg -Wno-fatal -Wno-lint -Wno-style --build-jobs "$jobs"
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --x-initial unique --x-assign unique
    --top-module scan_shift_tb -GTOP=$top -GCHAINS=$chains -GCYCLES=$cycles "${sources[@]}" --Mdir "$work/obj")
  run=("$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 "${lengths[@]}")
fi
start=$SECONDS
if ! "${build[@]}" > "$work/build.log" 2>&1; then
  grep -m 5 -i "error" "$work/build.log" >&2 || true
  echo "scan_shift: build failed, see $work/build.log" >&2
  exit 1
fi
built=$((SECONDS - start))
if ! "${run[@]}" > "$work/run.log" 2>&1; then
  tail -n 5 "$work/run.log" >&2
  echo "scan_shift: simulation failed" >&2
  exit 1
fi
echo "scan_shift: $level, $cycles shift cycles, build ${built} s, run $((SECONDS - start - built)) s"
grep '^chain' "$work/run.log"

# verdict
if [ "$(grep -c '^chain' "$work/run.log")" != "$chains" ]; then
  echo "scan_shift: simulation reported $(grep -c '^chain' "$work/run.log") of $chains chains" >&2
  exit 1
fi
expected_failures=""
if [ "$broken" -ge 0 ]; then
  for c in $(seq 0 $((chains - 1))); do
    if [ "$c" = "$broken" ] || { [ "$level" = top ] && [ "$broken" -lt 32 ] && [ "$c" -lt 32 ] && [ $((c % 4)) = $((broken % 4)) ]; }; then
      expected_failures+=" $c"
    fi
  done
fi
failures=$(grep '^chain' "$work/run.log" | awk '$NF != "PASS" {printf " %d", $2}')
if [ "$failures" != "$expected_failures" ]; then
  echo "scan_shift: FAIL, chains failing:${failures:- none}, expected:${expected_failures:- none}"
  exit 1
fi
echo "scan_shift: PASS${expected_failures:+, broken chains failed as expected:$expected_failures}"
