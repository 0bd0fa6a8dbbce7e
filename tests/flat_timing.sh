#!/bin/bash
# Flat timing across the hierarchy, in sta, from the levels' sign-off outputs:
# the top's and the lane's final netlists and extracted parasitics, the lane's
# under each of its eight instances. Setup and hold at the slow and at the fast
# corner, in both modes, beside the hierarchical figures; any negative slack
# fails. tests/flat_timing.sh --break is the fault case: functional mode at
# both corners with a clock uncertainty of the longest period, which must fail at
# every check and corner.
set -u
mode_arg=${1:-}
if [[ ! $mode_arg =~ ^(|--break)$ ]]; then
    echo "usage: $0 [--break]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
top_out=${FLAT_TOP_OUT:-$root/build/signoff/vxe_top}
lane_out=${FLAT_LANE_OUT:-$root/build/signoff/vxe_lane}
out=${FLAT_WORK:-$root/build/flat_timing}${mode_arg:+/break}
mkdir -p "$out"
# The standard cells' Liberty: the installed kit's, or with FLAT_LIB_DIR the
# kit update's copies for the ECO databases. The SRAM's view is the platform's.
platform_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
lib_dir=${FLAT_LIB_DIR:-$platform_lib}

fail() { echo "flat_timing: FAIL: $*"; exit 1; }

for file in "$top_out/layout/final.v" "$lane_out/layout/final.v"; do
    [ -s "$file" ] || fail "missing $file"
done
command -v sta > /dev/null || fail "sta not found"

libs() {
    local process=$1 vt
    for vt in L R SL; do
        echo "$lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz"
        echo "$lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz"
        echo "$lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz"
        echo "$lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz"
        echo "$lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib"
    done
    echo "$platform_lib/fakeram_256x64.lib"
}

lanes=$(grep -o 'vxe_lane u_lane[0-9]*' "$top_out/layout/final.v" | awk '{print $2}' | tr '\n' ' ')
[ -n "$lanes" ] || fail "no lane instance in the top's netlist"

modes="func shift"
[ -n "$mode_arg" ] && modes=func
status=0
lines=0
negative=0
: > "$out/summary.txt"
for mode in $modes; do
    for corner in slow fast; do
        case $corner in slow) process=SS ;; fast) process=FF ;; esac
        top_spef=$top_out/parasitics/$process.spef
        lane_spef=$lane_out/parasitics/$process.spef
        for file in "$top_spef" "$lane_spef"; do
            [ -s "$file" ] || fail "missing $file"
        done
        for lib in $(libs $process); do
            [ -s "$lib" ] || fail "missing $lib"
        done
        log=$out/sta_${mode}_${corner}.log
        FLAT_BREAK=${mode_arg:+1} FLAT_CORNER=$corner SIGNOFF_MODE=$mode FLAT_OUT=$out \
            FLAT_LIBS="$(libs $process | tr '\n' ' ')" \
            FLAT_LANE_V=$lane_out/layout/final.v FLAT_TOP_V=$top_out/layout/final.v \
            FLAT_TOP_SPEF=$top_spef FLAT_LANE_SPEF=$lane_spef FLAT_LANES="$lanes" \
            FLAT_SDC=$root/constraints/vxe_top.sdc \
            timeout 1800 sta -no_init -no_splash -exit "$root/tests/flat_timing.tcl" > "$log" 2>&1
        rc=$?
        found=$(grep -c "^FLAT $mode $corner \(max\|min\) worst " "$log")
        [ $rc -eq 0 ] && [ "$found" = 2 ] || fail "sta stopped ($rc) or gave $found of 2 checks on $mode $corner, see $log"
        while read -r line; do
            echo "$line" | tee -a "$out/summary.txt"
            worst=$(echo "$line" | awk '{print $6}')
            awk -v w="$worst" 'BEGIN { exit !(w ~ /^-?[0-9]+(\.[0-9]+)?$/) }' || fail "unparsed line: $line"
            lines=$((lines + 1))
            if awk -v w="$worst" 'BEGIN { exit !(w < 0) }'; then
                negative=$((negative + 1))
                status=1
            fi
        done < <(grep "^FLAT $mode $corner \(max\|min\) worst " "$log")
    done
done

if [ -n "$mode_arg" ]; then
    if [ $lines = 4 ] && [ $negative = 4 ]; then
        echo "flat_timing: PASS, the fault case failed at setup and hold at both corners"
        exit 0
    fi
    echo "flat_timing: FAIL: the fault case gave $negative negative of $lines checks, see $out"
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "flat_timing: FAIL: $negative of $lines checks with negative slack, paths in $out"
else
    echo "flat_timing: PASS, $lines checks"
fi
exit $status
