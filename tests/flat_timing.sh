#!/bin/bash
# Flat timing across the hierarchy, in sta, from the levels' sign-off outputs:
# the top's and the lane's final netlists and extracted parasitics, the lane's
# under each of its eight instances. Setup at the slow corner and hold at the
# fast one, in both modes, beside the hierarchical figures.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
top_out=${FLAT_TOP_OUT:-$root/build/signoff/vxe_top}
lane_out=${FLAT_LANE_OUT:-$root/build/signoff/vxe_lane}
out=${FLAT_WORK:-$root/build/flat_timing}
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

status=0
: > "$out/summary.txt"
for mode in func shift; do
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
        FLAT_CORNER=$corner SIGNOFF_MODE=$mode FLAT_OUT=$out \
            FLAT_LIBS="$(libs $process | tr '\n' ' ')" \
            FLAT_LANE_V=$lane_out/layout/final.v FLAT_TOP_V=$top_out/layout/final.v \
            FLAT_TOP_SPEF=$top_spef FLAT_LANE_SPEF=$lane_spef FLAT_LANES="$lanes" \
            FLAT_SDC=$root/constraints/vxe_top.sdc \
            timeout 1800 sta -no_init -no_splash -exit "$root/tests/flat_timing.tcl" > "$log" 2>&1
        rc=$?
        line=$(grep '^FLAT ' "$log")
        [ $rc -eq 0 ] && [ -n "$line" ] || fail "sta stopped ($rc) on $mode $corner, see $log"
        echo "$line" | tee -a "$out/summary.txt"
        worst=$(echo "$line" | awk '{print $6}')
        if awk -v w="$worst" 'BEGIN { exit !(w < 0) }'; then
            status=1
        fi
    done
done

if [ $status -ne 0 ]; then
    echo "flat_timing: FAIL: negative slack, paths in $out"
else
    echo "flat_timing: PASS"
fi
exit $status
