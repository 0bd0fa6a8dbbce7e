#!/usr/bin/env python3
"""The kit update, on copies of the installed ASAP7 files."""

import argparse
import gzip
import itertools
import re
import shutil
import sys
import tempfile
from pathlib import Path

# wire capacitance factors of the update; resistance stays
CAPACITANCE_FACTORS = {"M1": 1.10, "M2": 1.10, "M3": 1.10,
                       "M4": 1.06, "M5": 1.06, "M6": 1.06, "M7": 1.06}

# The platform's estimated wire RC is one number for all signal wires and one
# for clock wires. Each is scaled by the capacitance-weighted factor of the
# layers that the platform routes that class on by default.
WIRE_LAYERS = {"signal": ["M2", "M3", "M4", "M5", "M6", "M7"],
               "clock": ["M4", "M5", "M6", "M7"]}

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class KitError(Exception):
    pass


# Liberty reading

TOKEN = re.compile(r'/\*.*?\*/|"[^"\\]*(?:\\.[^"\\]*)*"|[{}]', re.S)
HEADER = re.compile(r'([A-Za-z_]\w*)\s*\(([^()]*)\)\s*$')
ATTRIBUTE = re.compile(r'([A-Za-z_]\w*)\s*:\s*("[^"\\]*(?:\\.[^"\\]*)*"|[^;{}]*?)\s*;')


class Group:
    def __init__(self, kind, name, start, body):
        self.kind, self.name, self.start, self.body = kind, name, start, body
        self.end = None
        self.children = []
        self.spans = []

    def attributes(self, text):
        parts, at = [], self.body
        for start, end in self.spans:
            parts.append(text[at:start])
            at = end
        parts.append(text[at:self.end - 1])
        return {key: value.strip('"') for key, value in ATTRIBUTE.findall(" ".join(parts))}

    def all(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(text, path):
    """Groups down to three levels (library, cell, pin) with spans of the fourth."""
    root = Group("file", "", 0, 0)
    stack = [root]
    mark = 0
    for match in TOKEN.finditer(text):
        token = match.group()
        if token == "{":
            depth = len(stack)
            if depth <= 4:
                header = HEADER.search(text, mark, match.start())
                if not header:
                    line = text.count("\n", 0, match.start()) + 1
                    raise KitError(f"{path}:{line}: a group without a header")
            if depth <= 3:
                group = Group(header.group(1), header.group(2).strip().strip('"'), header.start(), match.end())
                stack[-1].children.append(group)
                stack.append(group)
            else:
                stack.append(None if depth > 4 else header.start())
            mark = match.end()
        elif token == "}":
            if len(stack) == 1:
                line = text.count("\n", 0, match.start()) + 1
                raise KitError(f"{path}:{line}: unmatched closing brace")
            closed = stack.pop()
            if isinstance(closed, Group):
                closed.end = match.end()
            elif isinstance(closed, int):
                stack[-1].spans.append((closed, match.end()))
            mark = match.end()
    if len(stack) != 1:
        raise KitError(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = root.all("library")
    if len(libraries) != 1:
        raise KitError(f"{path}: {len(libraries)} library groups, one expected")
    return libraries[0]


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rb") as handle:
            return handle.read().decode("latin-1")
    except (OSError, EOFError) as error:
        raise KitError(f"{path}: cannot read: {error}")


def write_text(path, text):
    if path.suffix == ".gz":
        with gzip.open(path, "wb", compresslevel=6) as handle:
            handle.write(text.encode("latin-1"))
    else:
        path.write_bytes(text.encode("latin-1"))


# Boolean functions of Liberty

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\].]*)|([01])|(.))")


def parse_function(source):
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(source):
        tokens.append(("name", name) if name else ("const", constant == "1") if constant else ("op", symbol))
    tokens = [token for token in tokens if token != ("op", "")]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while peek() in (("op", "*"), ("op", "&")) or peek()[0] in ("name", "const") or peek() in (("op", "("), ("op", "!")):
            if peek()[0] == "op" and peek()[1] in "*&":
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == ("op", "!"):
            take()
            return ("not", unary())
        node = atom()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def atom():
        kind, value = take() if position < len(tokens) else ("end", None)
        if kind == "name":
            return ("pin", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = either()
            if take() != ("op", ")"):
                raise ValueError("missing )")
            return node
        raise ValueError(f"unexpected {value!r}")

    tree = either()
    if position != len(tokens):
        raise ValueError(f"unexpected {tokens[position][1]!r}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    return set().union(*(pins_of(child) for child in node[1:] if isinstance(child, tuple)))


def read_once_products(table, count):
    """The disjoint blocks whose ANDs, ORed, give the table, or None."""
    points = range(1 << count)
    if any(table[point] and not table[point | (1 << bit)] for point in points for bit in range(count)):
        return None
    minimal = [point for point in points if table[point]
               and not any(table[point & ~(1 << bit)] for bit in range(count) if point >> bit & 1)]
    if not minimal or sum(bin(point).count("1") for point in minimal) != count:
        return None
    if any(first & second for first, second in itertools.combinations(minimal, 2)):
        return None
    return minimal


def and_or_invert(table, count):
    """('AOI', blocks) or ('OAI', blocks) for a two-level inverting gate, with block sizes largest first."""
    full = (1 << count) - 1
    forms = (("AOI", [not value for value in table]),
             ("OAI", [table[full & ~point] for point in range(1 << count)]))
    for kind, products in forms:
        blocks = read_once_products(products, count)
        if blocks and len(blocks) >= 2 and any(bin(block).count("1") >= 2 for block in blocks):
            return kind, sorted((bin(block).count("1") for block in blocks), reverse=True)
    return None


# cells

class Cell:
    def __init__(self, group, text, vt, path):
        self.name = group.name
        self.vt = vt
        self.span = (group.start, group.end)
        kinds = {child.kind for child in group.children}
        self.storage = "flip-flop" if kinds & {"ff", "ff_bank"} else "latch" if kinds & {"latch", "latch_bank"} else None
        drive = re.search(r"x(\d*)p?(\d*)[A-Za-z]*_", self.name)
        self.drive = float(f"{drive[1] or 0}.{drive[2] or 0}") if drive and (drive[1] or drive[2]) else None
        pins = {pin.name: pin.attributes(text) for pin in group.all("pin")}
        self.inputs = sorted(name for name, facts in pins.items() if facts.get("direction") == "input")
        outputs = {name: facts.get("function") for name, facts in pins.items() if facts.get("direction") == "output"}
        self.gate = None
        self.inverter = False
        if self.storage or kinds & {"statetable"} or len(outputs) != 1 or None in outputs.values():
            return
        source = next(iter(outputs.values()))
        try:
            tree = parse_function(source)
        except ValueError as error:
            raise KitError(f"{path}: cell {self.name}: cannot read function {source!r}: {error}")
        if not pins_of(tree) <= set(self.inputs) or not self.inputs or len(self.inputs) > 12:
            return
        table = [evaluate(tree, {pin: bool(point >> bit & 1) for bit, pin in enumerate(self.inputs)})
                 for point in range(1 << len(self.inputs))]
        self.inverter = len(self.inputs) == 1 and table == [True, False]
        self.gate = and_or_invert(table, len(self.inputs))


def is_four_input_aoi_oai(cell):
    # Four inputs in all (AOI22, AOI211, AOI31 and their OAI forms), as a
    # gate's input count is read; no ASAP7 cell has four in one group.
    return cell.gate is not None and len(cell.inputs) == 4


def banned_class(cell):
    """The update's class of a banned cell, or None for a cell that stays."""
    if cell.vt == "SLVT" and cell.storage:
        return f"SLVT {cell.storage}"
    if cell.inverter and cell.drive == 1:
        return "x1 inverter"
    if is_four_input_aoi_oai(cell):
        return f"four-input {cell.gate[0]}"
    return None


# classes that must find cells: the SLVT ones, the others in each flavour used
def expected_classes(flavours):
    wanted = [("SLVT flip-flop", "SLVT"), ("SLVT latch", "SLVT")]
    wanted += [(kind, vt) for kind in ("x1 inverter", "four-input AOI", "four-input OAI") for vt in flavours]
    return wanted


def library_vt(library, path):
    found = {VT_NAMES[tag] for tag in re.findall(r"_(SL|L|R)VT_", library.name)}
    from_file = {VT_NAMES[tag] for tag in re.findall(r"_(SL|L|R)VT_", path.name)}
    if len(found) != 1 or found != from_file:
        raise KitError(f"{path}: library {library.name} gives no single threshold flavour matching the file name")
    return found.pop()


def update_liberty(path, target):
    text = read_text(path)
    library = parse_liberty(text, path)
    vt = library_vt(library, path)
    cells = [Cell(group, text, vt, path) for group in library.all("cell")]
    if not cells:
        raise KitError(f"{path}: no cells")
    banned = {cell.name: (banned_class(cell), cell) for cell in cells if banned_class(cell)}

    # cut each banned cell from its line start to the end of its closing line
    pieces, at = [], 0
    for name, (_, cell) in sorted(banned.items(), key=lambda item: item[1][1].span[0]):
        start, end = cell.span
        line_start = text.rfind("\n", 0, start) + 1
        if not text[line_start:start].strip():
            start = line_start
        if text[end:end + 1] == "\n":
            end += 1
        pieces.append(text[at:start])
        at = end
    pieces.append(text[at:])
    write_text(target, "".join(pieces))
    return vt, [cell.name for cell in cells], {name: kind for name, (kind, _) in banned.items()}


# layer RC of the flow

def scaled(original, factor):
    """The original number times the factor, in the original's exponent style."""
    value = float(original) * factor
    if value == 0:
        return original
    mantissa, exponent = f"{value:.9E}".split("E")
    mantissa = mantissa.rstrip("0").rstrip(".")
    return f"{mantissa}{'E' if 'E' in original else 'e'}{exponent}"


def update_set_rc(path, target):
    try:
        lines = path.read_text().splitlines(keepends=True)
    except OSError as error:
        raise KitError(f"{path}: cannot read: {error}")
    layers, wires, changes = {}, {}, []

    def option(words, key, line_number):
        if key not in words or words.index(key) + 1 >= len(words):
            return None
        value = words[words.index(key) + 1]
        try:
            float(value)
        except ValueError:
            raise KitError(f"{path}:{line_number}: {key} {value} is not a number")
        return value

    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if words[:2] == ["set_layer_rc", "-layer"] and len(words) > 2:
            layers[words[2]] = (line_number, option(words, "-resistance", line_number), option(words, "-capacitance", line_number))
        elif words[:1] == ["set_wire_rc"]:
            for kind in WIRE_LAYERS:
                if f"-{kind}" in words and "-layer" not in words:
                    wires[kind] = (line_number, option(words, "-resistance", line_number), option(words, "-capacitance", line_number))

    missing = [layer for layer in CAPACITANCE_FACTORS if layer not in layers or layers[layer][2] is None]
    if missing:
        raise KitError(f"{path}: no set_layer_rc -capacitance for {', '.join(missing)}")

    def replace(line_number, old, new):
        line = lines[line_number - 1]
        found = re.search(rf"(-capacitance\s+)({re.escape(old)})(?=\s|$)", line)
        lines[line_number - 1] = line[:found.start(2)] + new + line[found.end(2):]

    for layer, factor in CAPACITANCE_FACTORS.items():
        line_number, resistance, old = layers[layer]
        new = scaled(old, factor)
        replace(line_number, old, new)
        changes.append(f"{layer}: capacitance {old} -> {new} (x{factor:.2f}), resistance {resistance} kept")

    for kind, (line_number, resistance, old) in sorted(wires.items()):
        if old is None:
            continue
        spanned = WIRE_LAYERS[kind]
        factor = sum(float(layers[layer][2]) * CAPACITANCE_FACTORS.get(layer, 1.0) for layer in spanned) \
            / sum(float(layers[layer][2]) for layer in spanned)
        new = scaled(old, factor)
        replace(line_number, old, new)
        changes.append(f"{kind} wires: capacitance {old} -> {new} (x{factor:.5f}, weighted over "
                       f"{spanned[0]}-{spanned[-1]}), resistance {resistance} kept")

    target.write_text(f"# {path} with the kit update's wire capacitance\n" + "".join(lines))
    return changes


# extraction rules

def routing_layers(tech_lef):
    try:
        text = tech_lef.read_text()
    except OSError as error:
        raise KitError(f"{tech_lef}: cannot read: {error}")
    names = []
    for name, body in re.findall(r"(?ms)^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text):
        if re.search(r"(?m)^\s*TYPE\s+ROUTING\s*;", body) and name not in names:
            names.append(name)
    if not names:
        raise KitError(f"{tech_lef}: no routing layers")
    return names


def update_rules(path, target, layer_names):
    try:
        lines = path.read_text().splitlines(keepends=True)
    except OSError as error:
        raise KitError(f"{path}: cannot read: {error}")
    try:
        count = next((int(line.split()[1]) for line in lines if line.startswith("LayerCount")), None)
    except (IndexError, ValueError):
        raise KitError(f"{path}: cannot read LayerCount")
    if count != len(layer_names):
        raise KitError(f"{path}: LayerCount {count}, but the technology LEF has {len(layer_names)} routing layers")
    level = {name: index + 1 for index, name in enumerate(layer_names)}
    factors = {level[layer]: factor for layer, factor in CAPACITANCE_FACTORS.items() if layer in level}
    missing = [layer for layer in CAPACITANCE_FACTORS if layer not in level]
    if missing:
        raise KitError(f"the technology LEF has no routing layer {', '.join(missing)}")

    totals = {metal: [0, 0.0, 0.0] for metal in factors}
    metal, table, rows, closing, written = None, None, 0, False, []
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if rows:
            rows -= 1
            if len(words) != 4:
                raise KitError(f"{path}:{line_number}: {len(words)} fields where a table row of 4 was expected")
            try:
                values = [float(word) for word in words]
            except ValueError:
                raise KitError(f"{path}:{line_number}: a table row that is not numbers")
            factor = factors.get(metal) if table != "RESOVER" else None
            if factor:
                # distance, coupling, fringe, resistance: the middle two scale
                fields = re.split(r"(\s+)", line)
                first = 0 if fields[0] else 2
                fields[first + 2] = scaled(words[1], factor)
                fields[first + 4] = scaled(words[2], factor)
                totals[metal][0] += 1
                totals[metal][1] += values[1] + values[2]
                totals[metal][2] += float(fields[first + 2]) + float(fields[first + 4])
                line = "".join(fields)
            written.append(line)
            closing = not rows
            continue
        if closing and words[:2] != ["END", "DIST"]:
            raise KitError(f"{path}:{line_number}: a table holds more rows than its count")
        closing = False
        if words[:1] == ["Metal"]:
            if len(words) < 3 or not words[1].isdigit():
                raise KitError(f"{path}:{line_number}: cannot read {line.strip()!r}")
            metal, table = int(words[1]), words[2]
        elif words[:2] == ["DIST", "count"]:
            try:
                rows = int(words[2])
            except (IndexError, ValueError):
                raise KitError(f"{path}:{line_number}: cannot read {line.strip()!r}")
        written.append(line)
    if rows:
        raise KitError(f"{path}: the last table ends early")

    empty = [layer_names[metal - 1] for metal, (values, _, _) in totals.items() if not values]
    if empty:
        raise KitError(f"{path}: no capacitance table for {', '.join(empty)}")
    target.write_text("".join(written))
    return [f"Metal {metal} ({layer_names[metal - 1]}): {values} rows x{factors[metal]:.2f}, "
            f"coupling and fringe summed {old:.6g} -> {new:.6g}, resistance kept"
            for metal, (values, old, new) in sorted(totals.items())]


# the whole update

def build(arguments, folder):
    manifest = []
    by_class, flavours = {}, []
    banned_by_family = {}
    for corner, files in arguments.corner:
        for source in map(Path, files):
            target = folder / "lib" / source.name
            vt, names, banned = update_liberty(source, target)
            if vt not in flavours:
                flavours.append(vt)
            family = re.sub(r"_(SS|TT|FF)_", "_*_", source.name)
            if banned_by_family.setdefault(family, set(banned)) != set(banned):
                raise KitError(f"{source}: corner {corner} bans other cells than its sibling corners")
            for name, kind in banned.items():
                by_class.setdefault((kind, vt), set()).add(name)
            print(f"kit: {corner} {source.name}: {len(names)} cells, {len(banned)} removed", flush=True)
            manifest += [f"lib/{source.name}", f"  from {source}", f"  corner {corner}, {vt}, "
                         f"{len(names) - len(banned)} of {len(names)} cells kept",
                         f"  removed {len(banned)}: {' '.join(sorted(banned)) or 'none'}", ""]

    empty = [f"{kind} ({vt})" for kind, vt in expected_classes(flavours) if not by_class.get((kind, vt))]
    if empty:
        raise KitError(f"banned classes found no cell: {', '.join(empty)}")

    print("kit: banned cells by class")
    for kind in sorted({kind for kind, _ in by_class}):
        names = sorted(set().union(*(found for (other, _), found in by_class.items() if other == kind)))
        print(f"  {kind}: {len(names)}")
        for name in names:
            print(f"    {name}")
    banned = sorted(set().union(*by_class.values()))
    print(f"  total: {len(banned)}")
    (folder / "banned_cells.txt").write_text("".join(f"{name}\n" for name in banned))

    set_rc = update_set_rc(Path(arguments.set_rc), folder / "setRC.tcl")
    manifest += ["setRC.tcl", f"  from {arguments.set_rc}"] + [f"  {change}" for change in set_rc] + [""]
    rules = update_rules(Path(arguments.rcx), folder / Path(arguments.rcx).name, routing_layers(Path(arguments.tech_lef)))
    manifest += [Path(arguments.rcx).name, f"  from {arguments.rcx}", "  RESOVER tables and resistance columns kept"]
    manifest += [f"  {change}" for change in rules] + [""]
    manifest += ["banned_cells.txt", "  from the Liberty above, by the update's classes", f"  {len(banned)} cells"]
    for kind in sorted({kind for kind, _ in by_class}):
        flavours_found = ", ".join(f"{len(names)} {vt}" for (other, vt), names in sorted(by_class.items()) if other == kind)
        manifest.append(f"  {kind}: {flavours_found}")
    manifest.append("")
    (folder / "manifest.txt").write_text("# Kit update of the installed ASAP7 files\n\n" + "\n".join(manifest))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder to write, replaced as a whole")
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIB"),
                        help="a corner's name and its Liberty files")
    parser.add_argument("--set-rc", required=True)
    parser.add_argument("--rcx", required=True)
    parser.add_argument("--tech-lef", required=True)
    arguments = parser.parse_args()
    arguments.corner = [(entry[0], entry[1:]) for entry in arguments.corner]
    if any(not files for _, files in arguments.corner):
        parser.error("each --corner needs Liberty files")

    out = Path(arguments.out).resolve()
    out.parent.mkdir(parents=True, exist_ok=True)
    folder = Path(tempfile.mkdtemp(prefix=f".{out.name}.", dir=out.parent))
    folder.chmod(0o755)
    try:
        (folder / "lib").mkdir()
        build(arguments, folder)
        old = out.with_name(f".{out.name}.old")
        if old.exists():
            shutil.rmtree(old)
        if out.exists():
            out.rename(old)
        folder.rename(out)
        shutil.rmtree(old, ignore_errors=True)
    except KitError as error:
        shutil.rmtree(folder, ignore_errors=True)
        print(f"kit: FAIL: {error}", file=sys.stderr)
        return 1
    except BaseException:
        shutil.rmtree(folder, ignore_errors=True)
        raise
    print(f"kit: written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
