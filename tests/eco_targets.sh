#!/bin/bash
# Kit update ECO targets on the netlists: tests/eco_targets.sh lane|top [--break]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
mode=${2:-}
if [[ ! $level =~ ^(lane|top)$ || ! $mode =~ ^(|--break)$ ]]; then
  echo "usage: $0 lane|top [--break]" >&2
  exit 2
fi
design=vxe_$level
frozen=${ECO_FROZEN_NETLIST:-$root/build/$design/results/asap7/$design/base/6_final.v}
eco=${ECO_NETLIST:-$root/build/${design}_eco/results/asap7/$design/base/6_final.v}
replaced=${ECO_REPLACED:-$root/build/${design}_eco/results/asap7/$design/base/eco_replaced.txt}
banned=${ECO_BANNED:-$root/build/kit/banned_cells.txt}
work=${ECO_TARGETS_WORK:-$root/build/eco_targets/$level}
mkdir -p "$work"

# Both checks read the instances of a netlist by statement. Names lose their
# escapes, since the database writes need\[15\] where Verilog has \need[15].
check() {
  python3 - "$@" <<'EOF'
import re, sys
from pathlib import Path

check, level, banned_path, *files = sys.argv[1:]
SKIP = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

def instances(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    found = {}
    for statement in text.split(";"):
        words = re.match(r"\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\(", statement)
        if words and words[1] not in SKIP:
            found[words[2].replace("\\", "")] = words[1]
    return found

banned = set(Path(banned_path).read_text().split())

if check == "banned":
    cells = instances(files[0])
    used = {}
    for cell in cells.values():
        if cell in banned:
            used[cell] = used.get(cell, 0) + 1
    for cell, count in sorted(used.items()):
        print(f"eco_targets: {count} {cell}")
    print(f"eco_targets: banned cells in {Path(files[0]).name}: {sum(used.values())} of {len(cells)} instances")
    sys.exit(1 if used or not cells else 0)

frozen, eco = instances(files[0]), instances(files[1])
swaps, inverters = {}, {}
for line in Path(files[2]).read_text().splitlines():
    fields = line.replace("\\", "").split()
    if not fields or fields[0].startswith("#"):
        continue
    swaps[fields[0]] = (fields[1], fields[2])
    if len(fields) == 5:
        inverters[fields[3]] = fields[4]

counts = {key: 0 for key in ("swapped", "split inverters", "added", "removed", "resized", "replaced then resized")}
for name, cell in eco.items():
    if name not in frozen:
        if name in inverters:
            key = "split inverters" if inverters[name] == cell else "replaced then resized"
        else:
            key = "added"
        counts[key] += 1
    elif frozen[name] != cell:
        if name in swaps and swaps[name][0] == frozen[name]:
            key = "swapped" if swaps[name][1] == cell else "replaced then resized"
        else:
            key = "resized"
        counts[key] += 1
counts["removed"] = sum(1 for name in frozen if name not in eco)
missing = [name for name in swaps if name in frozen and frozen[name] == eco.get(name)]

changes = counts["added"] + counts["removed"] + counts["resized"] + counts["replaced then resized"]
standard = sum(1 for cell in frozen.values() if "_ASAP7_75t_" in cell)
share = 100.0 * changes / standard if standard else 100.0
print(f"eco_targets: {len(frozen)} instances frozen, {standard} of them standard cells, {len(eco)} after the ECO")
print("eco_targets: replacements: " + ", ".join(f"{counts[key]} {key}" for key in ("swapped", "split inverters")))
print("eco_targets: other changes: " + ", ".join(f"{counts[key]} {key}" for key in ("added", "removed", "resized", "replaced then resized")))
print(f"eco_targets: {changes} other changes, {share:.2f}% of the frozen standard cells")
failed = not standard or bool(missing)
if missing:
    print(f"eco_targets: {len(missing)} listed replacements not in the ECO netlist, first {missing[0]}")
if level == "lane" and share > 5.0:
    print("eco_targets: over the lane's 5% limit")
    failed = True
sys.exit(1 if failed else 0)
EOF
}

failed=0
if [ -z "$mode" ]; then
  if check banned "$level" "$banned" "$eco" > "$work/banned.log" 2>&1; then
    cat "$work/banned.log"
    echo "eco_targets: PASS no banned cell in the ECO netlist"
  else
    cat "$work/banned.log"
    echo "eco_targets: FAIL banned cells in the ECO netlist, or none read"
    failed=1
  fi
  if check changes "$level" "$banned" "$frozen" "$eco" "$replaced" > "$work/changes.log" 2>&1; then
    cat "$work/changes.log"
    echo "eco_targets: PASS change classification"
  else
    cat "$work/changes.log"
    echo "eco_targets: FAIL change classification"
    failed=1
  fi
  exit $failed
fi

# Faults: the frozen netlist, which holds banned cells, and the ECO netlist
# with buffers added for 6% of the frozen cells, which no replacement explains
check banned "$level" "$banned" "$frozen" > "$work/break_banned.log" 2>&1 && status=0 || status=$?
if [ "$status" = 1 ] && grep -q "^eco_targets: banned cells in .*: [1-9]" "$work/break_banned.log"; then
  echo "eco_targets: the banned cells of the frozen netlist were found"
else
  echo "eco_targets: FAIL, the frozen netlist passed the banned cell check, see $work/break_banned.log"
  failed=1
fi

python3 - "$eco" "$frozen" "$work/buffered.v" <<'EOF'
import re, sys
from pathlib import Path

eco, frozen, out = sys.argv[1:]
count = len(re.findall(r"^\s*[\w\\]\S*\s+\S+\s*\(", Path(frozen).read_text(), re.M)) * 6 // 100 + 1
text = Path(eco).read_text()
end = text.rfind("endmodule")
extra = "".join(f"  BUFx2_ASAP7_75t_R eco_break_buffer_{index} ();\n" for index in range(count))
Path(out).write_text(text[:end] + extra + text[end:])
EOF
check changes "$level" "$banned" "$frozen" "$work/buffered.v" "$replaced" > "$work/break_changes.log" 2>&1 && status=0 || status=$?
if [ "$level" = top ]; then
  if grep -q "^eco_targets: [0-9]* other changes" "$work/break_changes.log" \
      && ! grep -q "^eco_targets: 0 other changes" "$work/break_changes.log"; then
    echo "eco_targets: the added buffers were counted (top, reported only)"
  else
    echo "eco_targets: FAIL, the added buffers were not counted, see $work/break_changes.log"
    failed=1
  fi
elif [ "$status" = 1 ] && grep -q "over the lane's 5% limit" "$work/break_changes.log"; then
  echo "eco_targets: the added buffers broke the lane's 5% limit"
else
  echo "eco_targets: FAIL, the added buffers passed the lane's limit, see $work/break_changes.log"
  failed=1
fi
[ "$failed" = 0 ] && echo "eco_targets: PASS, both faults were found"
exit $failed
