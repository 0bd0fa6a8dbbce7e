#!/bin/bash
# Kit update written afresh and held against the installed kit: tests/kit_update.sh [--break]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
mode=${1:-}
if [[ ! $mode =~ ^(|--break)$ ]]; then
  echo "usage: $0 [--break]" >&2
  exit 2
fi
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=$root/build/kit_update
rm -rf "$work/kit"
mkdir -p "$work"

if ! make -C "$root" --no-print-directory -f flow/kit/kit.mk FLOW_HOME="$flow_home" BUILD="$work" kit \
    > "$work/make.log" 2>&1; then
  tail -n 5 "$work/make.log" >&2
  echo "kit_update: FAIL, the kit update did not run, see $work/make.log"
  exit 1
fi

# The check reads the written files with its own parsing: cells by a line
# match, the banned ones by their names, and RC values column by column.
check() {
  python3 - "$1" "$flow_home" <<'EOF'
import gzip, math, re, subprocess, sys, tempfile
from pathlib import Path

kit, flow_home = Path(sys.argv[1]), Path(sys.argv[2])
platform = flow_home / "platforms/asap7"
factors = {f"M{n}": 1.10 for n in (1, 2, 3)} | {f"M{n}": 1.06 for n in (4, 5, 6, 7)}
failures = []

def fail(what):
    failures.append(what)
    print(f"kit_update: {what}")

def text(path):
    return (gzip.open(path, "rt", encoding="latin-1") if path.suffix == ".gz" else open(path, encoding="latin-1")).read()

def cells(path):
    return re.findall(r'(?m)^\s*cell\s*\(\s*"?([^\s")]+)', text(path))

def banned(name):
    shape = re.match(r"(AOI|OAI)(\d+)x", name)
    return bool(re.match(r"(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_SL$", name)
                or re.match(r"INVx1_ASAP7_75t_(L|R|SL)$", name)
                or shape and len(shape[2]) >= 2 and sum(map(int, shape[2])) == 4)

def close(new, old, factor):
    return math.isclose(new, old * factor, rel_tol=1e-7, abs_tol=1e-30)

# Liberty: the flavours and corners in use, each cell kept but the banned
names = {f"asap7sc7p5t_{kind}_{vt}_{corner}_" for kind in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
         for vt in ("LVT", "RVT", "SLVT") for corner in ("SS", "TT", "FF")}
written = sorted((kit / "lib").glob("*.lib*"))
found = {re.match(r"(asap7sc7p5t_\w+?_[A-Z]+VT_[A-Z]{2}_)", path.name)[1] for path in written}
if found != names:
    fail(f"liberty: {len(names - found)} files missing, {len(found - names)} unexpected")
everything = set()
for path in written:
    source = platform / "lib/NLDM" / path.name
    before, after = cells(source), cells(path)
    everything |= set(before)
    if left := [name for name in after if banned(name)]:
        fail(f"liberty: {path.name} keeps banned {' '.join(left)}")
    if lost := [name for name in before if not banned(name) and name not in after]:
        fail(f"liberty: {path.name} lost {' '.join(lost)}")
    if len(after) != len(set(after)) or set(after) - set(before):
        fail(f"liberty: {path.name} has cells twice or from elsewhere")
listed = set((kit / "banned_cells.txt").read_text().split())
if listed != {name for name in everything if banned(name)}:
    fail(f"banned list: {len(listed)} names, {len([n for n in everything if banned(n)])} banned in the kit")

# the written Liberty as the timer reads it, one corner a session
for corner in ("SS", "TT", "FF"):
    files = [path for path in written if f"_{corner}_" in path.name]
    expected = sum(1 for path in files for name in cells(platform / "lib/NLDM" / path.name) if not banned(name))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write("".join(f"read_liberty {path}\n" for path in files))
        script.write('puts "cells [llength [get_lib_cells */*]]"\n')
        script.flush()
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script.name],
                             capture_output=True, text=True, timeout=600)
    count = re.search(r"^cells (\d+)$", run.stdout, re.M)
    if run.returncode or not count or int(count[1]) != expected:
        fail(f"liberty: OpenSTA read {count[1] if count else 'nothing'} cells at {corner}, {expected} expected")

# layer RC of the flow
def layer_rc(path):
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] in (["set_layer_rc"], ["set_wire_rc"]) and "-capacitance" in words:
            key = words[2] if words[1] == "-layer" else words[1]
            values[key] = tuple(float(words[words.index(option) + 1]) for option in ("-resistance", "-capacitance"))
    return values

old, new = layer_rc(platform / "setRC.tcl"), layer_rc(kit / "setRC.tcl")
spans = {"-signal": ["M2", "M3", "M4", "M5", "M6", "M7"], "-clock": ["M4", "M5", "M6", "M7"]}
for key, (resistance, capacitance) in old.items():
    if key in spans:
        factor = sum(old[layer][1] * factors[layer] for layer in spans[key]) / sum(old[layer][1] for layer in spans[key])
    else:
        factor = factors.get(key, 1.0)
    if key not in new:
        fail(f"setRC.tcl: no {key}")
    elif new[key][0] != resistance or not close(new[key][1], capacitance, factor):
        fail(f"setRC.tcl: {key} R {new[key][0]:g} C {new[key][1]:g}, expected R {resistance:g} C {capacitance * factor:g}")
if missing := [layer for layer in factors if layer not in new]:
    fail(f"setRC.tcl: no {' '.join(missing)}")

# extraction rules, row by row against the installed ones
old_lines = (platform / "rcx_patterns.rules").read_text().splitlines()
new_lines = (kit / "rcx_patterns.rules").read_text().splitlines()
if len(old_lines) != len(new_lines):
    fail(f"rules: {len(new_lines)} lines, {len(old_lines)} in the kit")
metal, table, wrong, scaled = None, None, {}, set()
for number, (before, after) in enumerate(zip(old_lines, new_lines), 1):
    words = before.split()
    if words[:1] == ["Metal"]:
        metal, table = f"M{words[1]}", words[2]
    numeric = bool(words) and all(re.fullmatch(r"[-+0-9.eE]+", word) for word in words)
    if not numeric or table == "RESOVER" or metal not in factors:
        if before != after:
            wrong.setdefault(metal, number)
        continue
    values, changed = list(map(float, words)), list(map(float, after.split()))
    if len(changed) != 4 or changed[0] != values[0] or changed[3] != values[3] \
            or not all(close(changed[i], values[i], factors[metal]) for i in (1, 2)):
        wrong.setdefault(metal, number)
    if values[1] or values[2]:
        scaled.add(metal)
for metal, number in wrong.items():
    fail(f"rules: {metal} wrong from line {number}")
if missing := [layer for layer in factors if layer not in scaled]:
    fail(f"rules: no capacitance for {' '.join(missing)}")

# the manifest names every written file
manifest = (kit / "manifest.txt").read_text()
if unnamed := [path.name for path in written + [kit / "setRC.tcl", kit / "rcx_patterns.rules", kit / "banned_cells.txt"]
               if path.name not in manifest]:
    fail(f"manifest: no entry for {' '.join(unnamed)}")

print(f"kit_update: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
EOF
}

if [ -z "$mode" ]; then
  check "$work/kit" > "$work/check.log" 2>&1 && status=0 || status=$?
  cat "$work/check.log"
  exit $status
fi

# Faults, each on a copy of the written kit: INVx1 of RVT put back into one
# Liberty file, and M4 left at its old capacitance in both RC files.
rm -rf "$work/break"
mkdir -p "$work/break"
cp -al "$work/kit" "$work/break/cell"
cp -al "$work/kit" "$work/break/layer"
python3 - "$work/break" "$flow_home/platforms/asap7" <<'EOF'
import gzip, os, re, sys
from pathlib import Path

folder, platform = Path(sys.argv[1]), Path(sys.argv[2])
name = "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"
source = gzip.open(platform / "lib/NLDM" / name, "rt", encoding="latin-1").read()
block = re.search(r"(?ms)^  cell \(INVx1_ASAP7_75t_R\) \{.*?^  \}\n", source)[0]
target = folder / "cell/lib" / name
text = gzip.open(target, "rt", encoding="latin-1").read()
end = text.rstrip().rfind("}")
with gzip.open(f"{target}.new", "wt", encoding="latin-1") as handle:
    handle.write(text[:end] + block + text[end:])
os.replace(f"{target}.new", target)

rc = (folder / "layer/setRC.tcl").read_text()
old = re.search(r"(?m)^set_layer_rc -layer M4 .*$", (platform / "setRC.tcl").read_text())[0]
rc = re.sub(r"(?m)^set_layer_rc -layer M4 .*$", old, rc)
(folder / "layer/setRC.tcl").unlink()
(folder / "layer/setRC.tcl").write_text(rc)

installed = (platform / "rcx_patterns.rules").read_text().splitlines(keepends=True)
rules = (folder / "layer/rcx_patterns.rules").read_text().splitlines(keepends=True)
metal = None
for number, line in enumerate(installed):
    if line.startswith("Metal "):
        metal = line.split()[1]
    if metal == "4":
        rules[number] = line
(folder / "layer/rcx_patterns.rules").unlink()
(folder / "layer/rcx_patterns.rules").write_text("".join(rules))
EOF

failed=0
check "$work/break/cell" > "$work/break/cell.log" 2>&1 && status=0 || status=$?
if [ "$status" != 0 ] && grep -q "keeps banned INVx1_ASAP7_75t_R$" "$work/break/cell.log"; then
  echo "kit_update: the banned cell put back was found"
else
  echo "kit_update: FAIL, the banned cell put back was not found, see $work/break/cell.log"
  failed=1
fi
check "$work/break/layer" > "$work/break/layer.log" 2>&1 && status=0 || status=$?
if [ "$status" != 0 ] && grep -q "^kit_update: setRC.tcl: M4 " "$work/break/layer.log" \
    && grep -q "^kit_update: rules: M4 " "$work/break/layer.log"; then
  echo "kit_update: M4 at its old capacitance was found in setRC.tcl and the rules"
else
  echo "kit_update: FAIL, M4 at its old capacitance was not found in both files, see $work/break/layer.log"
  failed=1
fi
[ "$failed" = 0 ] && echo "kit_update: PASS, both faults were found"
exit $failed
