#!/bin/bash
# Hand-off set of one design state: flow/handoff.sh OUT LANE_RESULTS LANE_ABSTRACT TOP_RESULTS LANE_STAMPS TOP_STAMPS
# Copies the built views next to the SDC and SPEF that flow/handoff.tcl wrote
# under OUT/vxe_lane and OUT/vxe_top, and writes OUT/MANIFEST.
set -euo pipefail
if [ $# -ne 6 ]; then
  echo "usage: $0 OUT LANE_RESULTS LANE_ABSTRACT TOP_RESULTS LANE_STAMPS TOP_STAMPS" >&2
  exit 2
fi
out=$1 lane_results=$2 lane_abstract=$3 top_results=$4 lane_stamps=$5 top_stamps=$6
root=$(cd "$(dirname "$0")/.." && pwd)

copy() {
  if [ ! -s "$1" ]; then
    echo "handoff: missing $1" >&2
    exit 1
  fi
  cp "$1" "$2"
}
copy "$lane_results/6_final.gds" "$out/vxe_lane/vxe_lane.gds"
copy "$lane_results/6_final.v" "$out/vxe_lane/vxe_lane.v"
copy "$lane_abstract/vxe_lane.lef" "$out/vxe_lane/vxe_lane.lef"
for corner in slow typ fast; do
  copy "$lane_abstract/vxe_lane_$corner.lib" "$out/vxe_lane/vxe_lane_$corner.lib"
done
copy "$top_results/6_final.gds" "$out/vxe_top/vxe_top.gds"
copy "$top_results/6_final.v" "$out/vxe_top/vxe_top.v"
for level in vxe_lane vxe_top; do
  for view in "$level.spef" "${level}_func.sdc" "${level}_shift.sdc"; do
    if [ ! -s "$out/$level/$view" ]; then
      echo "handoff: missing $out/$level/$view" >&2
      exit 1
    fi
  done
done

commit=$(git -C "$root" rev-parse --short HEAD 2>/dev/null || echo unknown)
if [ -n "$(git -C "$root" status --porcelain --untracked-files=no 2>/dev/null)" ]; then
  commit="$commit with uncommitted changes"
fi
run() {
  # the final stage stamp of a level names the run
  ls "$1" | grep -E "^$2-" | head -1
}
lane_run=$(run "$lane_stamps" final)
top_run=$(run "$top_stamps" final)
if [ -z "$lane_run" ] || [ -z "$top_run" ]; then
  echo "handoff: no final stage stamp in $lane_stamps or $top_stamps" >&2
  exit 1
fi
{
  echo "Clarence-VXE hand-off views, written by flow/handoff.sh from the flow of commit $commit"
  echo "lane run: stage stamp $lane_run; top run: stage stamp $top_run"
  echo "The kit has one set of extraction rules, so each level's SPEF serves the slow, typical and fast corners."
  echo "The lane's Liberty views rest on the SRAMs' typical-only model and are estimates."
  echo "The lane's Liberty views carry no on-chip variation: write_timing_model leaves out the constraints'"
  echo "5% timing derates, so the fast view states its inputs' hold requirement 9 to 11 ps below the lane's"
  echo "own derated paths (integration notes, lane abstract). Time the lanes' inputs with about 10 ps more"
  echo "hold margin through it, derate its check arcs, or time the block flat with the netlists and SPEF."
  echo
  printf '%-28s %-44s %s\n' file view sha256
  while read -r file view; do
    printf '%-28s %-44s %s\n' "$file" "$view" "$(sha256sum "$out/$file" | cut -c1-16)"
  done <<LIST
vxe_lane/vxe_lane.gds lane layout
vxe_lane/vxe_lane.v lane netlist
vxe_lane/vxe_lane.lef lane abstract
vxe_lane/vxe_lane_slow.lib lane timing, slow corner (SS)
vxe_lane/vxe_lane_typ.lib lane timing, typical corner (TT)
vxe_lane/vxe_lane_fast.lib lane timing, fast corner (FF)
vxe_lane/vxe_lane.spef lane parasitics, every corner
vxe_lane/vxe_lane_func.sdc lane constraints, functional mode
vxe_lane/vxe_lane_shift.sdc lane constraints, shift mode
vxe_top/vxe_top.gds top layout, lanes merged
vxe_top/vxe_top.v top netlist, lanes as instances
vxe_top/vxe_top.spef top parasitics, every corner
vxe_top/vxe_top_func.sdc top constraints, functional mode
vxe_top/vxe_top_shift.sdc top constraints, shift mode
LIST
} > "$out/MANIFEST"
echo "handoff: views and $out/MANIFEST written"
