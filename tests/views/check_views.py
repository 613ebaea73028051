#!/usr/bin/env python3
# Hand-off view checks

import argparse
import fnmatch
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ("slow", "fast")
LATENCY_BOUND_PS = 10.0


class ParseError(Exception):
    pass


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, message):
        if ok:
            self.passed += 1
            print(f"  pass  {message}", flush=True)
        else:
            self.failed += 1
            print(f"  FAIL  {message}", flush=True)
        return ok


def section(title):
    print(f"\n{title}", flush=True)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise ParseError(f"{path} is missing")
    return path.read_text()


# RTL top ports

def top_ports(design_file):
    design = json.loads(read_text(design_file))
    top = design["top"]
    # The design file's paths count from the project's root, as the
    # sign-off reads them, wherever the design file lies
    root = Path(__file__).resolve().parents[2]
    for name in design["files"]:
        text = read_text(root / name)
        match = re.search(rf"^\s*module\s+{top}\b(.*?)\);", text, re.S | re.M)
        if match:
            return top, root / name, parse_port_list(match.group(1), name)
    raise ParseError(f"no module {top} in the files of {design_file}")


def parse_port_list(header, file_name):
    body = header
    if "#(" in body:
        body = body[body.index("#("):]
        depth = 0
        for index, char in enumerate(body):
            depth += char == "("
            depth -= char == ")"
            if depth == 0 and char == ")":
                body = body[index + 1:]
                break
    body = body.split("(", 1)[1] if "(" in body else body
    ports = {}
    for line in body.splitlines():
        line = re.sub(r"//.*", "", line).strip()
        if not line:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*([\w\s,]+?),?", line)
        if not match:
            raise ParseError(f"{file_name}: cannot parse the port line '{line}'")
        direction, high, low, names = match.groups()
        for name in [part.strip() for part in names.split(",") if part.strip()]:
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            ports[name] = {"direction": {"input": "in", "output": "out", "inout": "inout"}[direction], "width": width}
    if not ports:
        raise ParseError(f"{file_name}: no ports in the header of the top")
    return ports


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


# Simple tables of the documents

def rst_tables(text):
    """Yield (line number, heading text above, rows) for each simple table; a row is a list of cells."""
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        if re.fullmatch(r"=+( +=+)+", lines[index]):
            border = lines[index]
            spans = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]
            heading = ""
            back = index - 1
            while back >= 0 and not lines[back].strip():
                back -= 1
            if back >= 0:
                heading = lines[back].strip()
            rows = []
            end = index + 1
            borders = 1
            while end < len(lines) and borders < 3:
                line = lines[end]
                if line.strip() == border.strip() or re.fullmatch(r"=+( +=+)+", line.strip()):
                    borders += 1
                elif line.strip():
                    cells = []
                    for number, (start, stop) in enumerate(spans):
                        last = number == len(spans) - 1
                        cells.append(line[start:None if last else spans[number + 1][0]].strip())
                    rows.append(cells)
                end += 1
            if borders < 3:
                raise ParseError(f"table at line {index + 1} is not closed")
            yield index + 1, heading, rows
            index = end
        else:
            index += 1


def interface_ports(interface_file):
    text = read_text(interface_file)
    ports = {}
    edges = 0
    for line, heading, rows in rst_tables(text):
        edge = re.fullmatch(r"(West|East|North|South) edge, pins on (M\d+)(?: \(all on ``(\w+)``\))?:", heading)
        if edge:
            edges += 1
            side, layer, default_clock = edge.group(1).lower(), edge.group(2), edge.group(3)
            header = rows[0]
            for required in ("Port", "Width", "Direction"):
                if required not in header:
                    raise ParseError(f"{interface_file}:{line}: no {required} column")
            for cells in rows[1:]:
                if not cells[0]:
                    continue
                row = dict(zip(header, cells))
                if not row["Width"].isdigit() or row["Direction"] not in ("in", "out"):
                    raise ParseError(f"{interface_file}:{line}: cannot parse the row of {cells[0]}")
                clock = row["Clock"] if "Clock" in row else default_clock or ""
                ports[cells[0]] = {"width": int(row["Width"]), "direction": row["Direction"],
                                   "clock": clock, "edge": side, "layer": layer}
    if edges == 0:
        raise ParseError(f"{interface_file}: no port table with an edge and a pin layer")
    return ports


def allowed_ports(config_file, what):
    """Ports that the sign-off configuration allows, with the reason (constant outputs, unread inputs)."""
    config = tomllib.loads(read_text(config_file))
    names = {}
    for entry in config.get("allow", []):
        if entry.get("what") == what:
            if not entry.get("names") or not entry.get("reason"):
                raise ParseError(f"{config_file}: an allow entry of {what} has no names or no reason")
            for name in entry["names"]:
                names[name] = entry["reason"]
    return names


def port_budgets(integration_file, ports):
    text = read_text(integration_file)
    start = text.find("Port budgets\n")
    if start < 0:
        raise ParseError(f"{integration_file}: no section Port budgets")
    tables = list(rst_tables(text[start:]))
    if not tables:
        raise ParseError(f"{integration_file}: no table in Port budgets")
    _, _, rows = tables[0]
    if rows[0][0] != "Ports":
        raise ParseError(f"{integration_file}: the budget table has no Ports column")
    entries = []
    for cells in rows[1:]:
        if cells[0] and cells[1]:
            entries.append(list(cells))
        elif entries:
            entries[-1] = [" ".join(filter(None, pair)) for pair in zip(entries[-1], cells)]
        else:
            raise ParseError(f"{integration_file}: budget row '{cells}' continues nothing")
    budgets = {}
    for names, budget, reference in entries:
        if "(shift)" in names:
            continue
        match = re.fullmatch(r"(\d+(?:\.\d+)?) (ps|ns) (input|output)", budget)
        if not match or reference not in ("clk_ch", "clk_fab"):
            raise ParseError(f"{integration_file}: cannot parse the budget row '{names} | {budget} | {reference}'")
        value = float(match.group(1)) * (1000.0 if match.group(2) == "ns" else 1.0)
        direction = "in" if match.group(3) == "input" else "out"
        for token in [part.strip() for part in names.split(",")]:
            word = re.fullmatch(r"(\S+)(?: (inputs|outputs))?", token)
            if not word:
                raise ParseError(f"{integration_file}: cannot parse the port name '{token}'")
            pattern, qualifier = word.groups()
            if qualifier and qualifier[:-1] != {"in": "input", "out": "output"}[direction]:
                raise ParseError(f"{integration_file}: '{token}' has a {match.group(3)} budget")
            matched = [port for port, info in ports.items()
                       if fnmatch.fnmatchcase(port, pattern) and info["direction"] == direction]
            if not matched:
                raise ParseError(f"{integration_file}: '{token}' names no {match.group(3)} port")
            for port in matched:
                budgets[port] = (value, reference)
    return budgets


# Layout files

def def_die(def_file):
    if not Path(def_file).is_file():
        raise ParseError(f"{def_file} is missing")
    units = None
    with open(def_file) as stream:
        for number, line in enumerate(stream):
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return (x0, y0, x1, y1), units
            if number > 10000:
                break
    raise ParseError(f"{def_file}: no DIEAREA with UNITS in its head")


def def_core(def_file, units):
    rows = []
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("ROW "):
                match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
                if not match:
                    raise ParseError(f"{def_file}: cannot parse '{line.strip()}'")
                x, y, count, _, step, _ = (int(value) for value in match.groups())
                rows.append((x, y, x + count * step))
            elif line.startswith(("COMPONENTS", "PINS", "NETS")):
                break
    if len(rows) < 2:
        raise ParseError(f"{def_file}: fewer than two ROW statements")
    heights = sorted({y for _, y, _ in rows})
    height = min(b - a for a, b in zip(heights, heights[1:]))
    box = (min(r[0] for r in rows), heights[0], max(r[2] for r in rows), heights[-1] + height)
    return tuple(value / units for value in box)


def parse_lef(lef_file, macro):
    text = read_text(lef_file)
    match = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\b", text, re.S | re.M)
    if not match:
        raise ParseError(f"{lef_file}: no MACRO {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ParseError(f"{lef_file}: no SIZE")
    pins = []
    for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END (\S+)\n", body, re.S | re.M):
        name, content, closing = block.groups()
        if closing != name:
            raise ParseError(f"{lef_file}: PIN {name} closes as {closing}")
        direction = re.search(r"DIRECTION (\w+) ;", content)
        use = re.search(r"USE (\w+) ;", content)
        shapes = shapes_of(content, lef_file, name)
        if not direction or not use or not shapes:
            raise ParseError(f"{lef_file}: PIN {name} has no DIRECTION, USE or shape")
        pins.append({"name": name, "direction": direction.group(1), "use": use.group(1), "shapes": shapes})
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    obstructions = shapes_of(obstruction.group(1), lef_file, "OBS") if obstruction else []
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def shapes_of(content, lef_file, owner):
    shapes = []
    layer = None
    for line in content.splitlines():
        line = line.strip()
        if not line or line in ("PORT", "END") or line.startswith(("DIRECTION", "USE", "SHAPE", "CLASS")):
            continue
        match = re.fullmatch(r"LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.fullmatch(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match and layer:
            shapes.append((layer, *(float(value) for value in match.groups())))
            continue
        raise ParseError(f"{lef_file}: cannot parse '{line}' in {owner}")
    return shapes


def covered(box, rects):
    """Whether the union of rects covers box."""
    xs = sorted({box[0], box[2], *[min(max(r[0], box[0]), box[2]) for r in rects],
                 *[min(max(r[2], box[0]), box[2]) for r in rects]})
    ys = sorted({box[1], box[3], *[min(max(r[1], box[1]), box[3]) for r in rects],
                 *[min(max(r[3], box[1]), box[3]) for r in rects]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                return False
    return True


def edge_of(rect, width, height, tolerance=1e-6):
    x0, y0, x1, y1 = rect
    found = set()
    if abs(x0) < tolerance:
        found.add("west")
    if abs(x1 - width) < tolerance:
        found.add("east")
    if abs(y0) < tolerance:
        found.add("south")
    if abs(y1 - height) < tolerance:
        found.add("north")
    return found


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def parse_liberty(lib_file):
    """Nested groups as dicts: {'type', 'args', 'attrs', 'groups'}."""
    tokens = list(liberty_tokens(read_text(lib_file)))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"{lib_file}: unexpected end")
        position += 1
        return tokens[position - 1]

    def group_body(node):
        while True:
            token = take()
            if token == "}":
                return node
            name = token
            token = take()
            if token == ":":
                # A value ends at its semicolon, or where the next attribute begins,
                # because the tool leaves the semicolon off some attributes (area).
                value = []
                while True:
                    token = take()
                    if token == ";":
                        break
                    value.append(token.strip('"'))
                    following = tokens[position:position + 2]
                    if following[:1] == ["}"] or (len(following) == 2 and following[1] in (":", "(")
                                                   and re.fullmatch(r"[A-Za-z_]\w*", following[0])):
                        break
                node["attrs"].setdefault(name, []).append(" ".join(value))
            elif token == "(":
                args = []
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token != ",":
                        args.append(token.strip('"'))
                after = tokens[position] if position < len(tokens) else ""
                if after == "{":
                    take()
                    child = {"type": name, "args": args, "attrs": {}, "groups": []}
                    node["groups"].append(group_body(child))
                else:
                    if after == ";":
                        take()
                    node["attrs"].setdefault(name, []).append(args)
            else:
                raise ParseError(f"{lib_file}: cannot parse near '{name} {token}'")

    name = take()
    if name != "library" or take() != "(":
        raise ParseError(f"{lib_file}: does not begin with library(")
    args = []
    while (token := take()) != ")":
        args.append(token.strip('"'))
    if take() != "{":
        raise ParseError(f"{lib_file}: no body")
    return group_body({"type": "library", "args": args, "attrs": {}, "groups": []})


def liberty_cell(lib_file, cell_name):
    library = parse_liberty(lib_file)
    unit = library["attrs"].get("time_unit", [""])[0]
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
    if scale is None:
        raise ParseError(f"{lib_file}: time_unit '{unit}' is not 1ps or 1ns")
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["args"] == [cell_name]]
    if len(cells) != 1:
        raise ParseError(f"{lib_file}: {len(cells)} cells named {cell_name}")
    pins = {}
    counts = {}

    def collect(group):
        for child in group["groups"]:
            if child["type"] == "pin":
                name = child["args"][0]
                counts[name] = counts.get(name, 0) + 1
                pins[name] = read_pin(child, lib_file, scale)
            elif child["type"] == "bus":
                collect(child)
    collect(cells[0])
    return pins, counts


def read_pin(group, lib_file, scale):
    direction = group["attrs"].get("direction", [None])[0]
    arcs = []
    for timing in group["groups"]:
        if timing["type"] != "timing":
            continue
        kind = timing["attrs"].get("timing_type", [None])[0]
        related = timing["attrs"].get("related_pin", [None])[0]
        values = []
        tables = {}
        for table in timing["groups"]:
            if table["type"] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                tables[table["type"]] = []
                rows = table["attrs"].get("values")
                if not rows:
                    raise ParseError(f"{lib_file}: a {table['type']} table of pin {group['args'][0]} has no values")
                for row in rows:
                    for cell in (row if isinstance(row, list) else [row]):
                        for number in cell.replace('"', "").split(","):
                            try:
                                values.append(float(number) * scale)
                                tables[table["type"]].append(values[-1])
                            except ValueError:
                                raise ParseError(f"{lib_file}: cannot parse the value '{number}' of pin {group['args'][0]}")
        if kind is None or not values:
            raise ParseError(f"{lib_file}: a timing group of pin {group['args'][0]} has no type or no table")
        arcs.append({"type": kind, "related": related, "worst": max(values), "tables": tables})
    return {"direction": direction, "clock": group["attrs"].get("clock", ["false"])[0] == "true", "arcs": arcs}


# Clock reports

def clock_report(report_file, corner, clocks):
    text = read_text(report_file)
    if f"at the {corner} corner" not in text.splitlines()[0]:
        raise ParseError(f"{report_file}: the title does not name the {corner} corner")
    if not re.search(r"^CHECK (PASS|FAIL)", text, re.M):
        raise ParseError(f"{report_file}: no verdict line")
    found = {}
    drivers = {}
    current = None
    for line in text.splitlines():
        if line.strip() in clocks and not line.startswith(" "):
            current = line.strip()
        elif current and line.startswith("driver "):
            match = re.fullmatch(r"driver\s+(-?\d+(?:\.\d+)?) ps, .*", line)
            if not match:
                raise ParseError(f"{report_file}: cannot parse '{line}'")
            drivers[current] = float(match.group(1))
        elif current and line.startswith("all "):
            fields = line.split()
            try:
                count = int(fields[1])
                low, high, mean, skew = (float(value) for value in fields[2:6])
            except (ValueError, IndexError):
                raise ParseError(f"{report_file}: cannot parse '{line}'")
            found[current] = {"count": count, "min": low, "max": high, "mean": mean, "skew": skew}
            current = None
    for clock in clocks:
        if clock not in found or clock not in drivers:
            raise ParseError(f"{report_file}: no driver line or no 'all' row for {clock}")
        found[clock]["driver"] = drivers[clock]
    return found


def sdc_derates(sdc_file):
    """Late and early derates of cells and nets in a hand-off SDC (whole design, not per cell)."""
    late = early = None
    for line in read_text(sdc_file).splitlines():
        match = re.fullmatch(r"set_timing_derate(?: -(?:cell_delay|net_delay))? -(early|late) (\S+)", line.strip())
        if match:
            if match.group(1) == "late":
                late = float(match.group(2))
            else:
                early = float(match.group(2))
    if late is None or early is None:
        raise ParseError(f"{sdc_file}: no design-wide early and late derate")
    return late, early


# Checks

def check_lef(results, lef_file, def_file, ports, macro):
    section(f"LEF {lef_file}")
    die, units = def_die(def_file)
    core = def_core(def_file, units)
    size, pins, obstructions = parse_lef(lef_file, macro)
    width, height = die[2] - die[0], die[3] - die[1]
    results.check(abs(size[0] - width) < 0.0005 and abs(size[1] - height) < 0.0005,
                  f"SIZE {size[0]:.3f} x {size[1]:.3f} um, die {width:.3f} x {height:.3f} um in {Path(def_file).name}")

    names = [pin["name"] for pin in pins]
    expected = {bit: info for port, info in ports.items() for bit in bits(port, info["width"])}
    missing = sorted(set(expected) - set(names))
    twice = sorted({name for name in names if names.count(name) > 1})
    extra = sorted(set(names) - set(expected) - {"VDD", "VSS"})
    results.check(not missing and not twice and not extra,
                  f"{len(expected)} signal pins expected, {len(set(names) & set(expected))} found"
                  f"; missing {missing[:5]}, repeated {twice[:5]}, unknown {extra[:5]}")

    wrong = []
    for pin in pins:
        if pin["name"] not in expected:
            continue
        info = expected[pin["name"]]
        direction = {"in": "INPUT", "out": "OUTPUT"}[info["direction"]]
        layers = {shape[0] for shape in pin["shapes"]}
        edges = set.union(*[edge_of(shape[1:], width, height) for shape in pin["shapes"]])
        if pin["direction"] != direction or pin["use"] != "SIGNAL":
            wrong.append(f"{pin['name']} is {pin['direction']} {pin['use']}, not {direction} SIGNAL")
        if layers != {info["layer"]}:
            wrong.append(f"{pin['name']} is on {sorted(layers)}, not {info['layer']}")
        if edges != {info["edge"]}:
            where = f"on the {'/'.join(sorted(edges))} edge" if edges else "inside the die"
            wrong.append(f"{pin['name']} is {where}, not on the {info['edge']} edge")
    results.check(not wrong, f"direction, layer and edge of every signal pin as the port table gives"
                  + (f": {len(wrong)} differ, {wrong[:4]}" if wrong else ""))

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        found = [pin for pin in pins if pin["name"] == supply]
        layers = sorted({shape[0] for pin in found for shape in pin["shapes"]})
        results.check(len(found) == 1 and found[0]["use"] == use and layers == ["M9"],
                      f"{supply}: {len(found)} pin(s), USE {found[0]['use'] if found else '-'}, "
                      f"layers {layers}, {sum(len(pin['shapes']) for pin in found)} straps")

    uncovered = [f"M{level}" for level in range(1, 8)
                 if not covered(core, [shape[1:] for shape in obstructions if shape[0] == f"M{level}"])]
    results.check(not uncovered, f"obstructions cover M1 to M7 over the core "
                  f"({core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} um)"
                  + (f"; not covered on {uncovered}" if uncovered else ""))


def check_liberty(results, lib_file, corner, macro, ports, exempt, budgets, periods, latencies):
    section(f"Liberty {lib_file} ({corner} corner)")
    pins, counts = liberty_cell(lib_file, macro)
    expected = {bit: info for port, info in ports.items() for bit in bits(port, info["width"])}
    missing = sorted(set(expected) - set(pins))
    twice = sorted(name for name, count in counts.items() if count > 1)
    extra = sorted(set(pins) - set(expected) - {"VDD", "VSS"})
    wrong = sorted(name for name, info in expected.items() if name in pins
                   and pins[name]["direction"] != {"in": "input", "out": "output"}[info["direction"]])
    results.check(not missing and not twice and not extra and not wrong,
                  f"{len(expected)} ports expected, {len(set(pins) & set(expected))} found"
                  f"; missing {missing[:5]}, repeated {twice[:5]}, unknown {extra[:5]}, wrong direction {wrong[:5]}")
    clocks = sorted(name for name, pin in pins.items() if pin["clock"])
    results.check(clocks == sorted(periods), f"clock pins {clocks}, expected {sorted(periods)}")

    # Arcs of every clocked port
    absent = []
    for name, info in expected.items():
        if not info["clock"] or name not in pins:
            continue
        arcs = pins[name]["arcs"]
        if name in exempt:
            if arcs:
                absent.append(f"{name} has arcs, although the sign-off configuration allows it as {exempt[name]}")
            continue
        needed = ("setup_rising", "hold_rising") if info["direction"] == "in" else ("rising_edge",)
        for kind in needed:
            if not any(arc["type"] == kind and arc["related"] == info["clock"] for arc in arcs):
                absent.append(f"{name} {kind} to {info['clock']}")
        strays = [arc for arc in arcs if arc["related"] not in (None, info["clock"])]
        absent += [f"{name} {arc['type']} to {arc['related']} (expected {info['clock']})" for arc in strays]
    clocked = sum(1 for info in expected.values() if info["clock"])
    results.check(not absent, f"setup and hold arcs of every clocked input, clock-to-output of every clocked "
                  f"output ({clocked} ports, {len(exempt)} without an arc as allowed: {', '.join(sorted(exempt))})"
                  + (f"; {len(absent)} missing, {absent[:4]}" if absent else ""))

    # Budgets against the arcs
    for clock in sorted(periods):
        for direction in ("in", "out"):
            what = {("slow", "in"): "setup", ("slow", "out"): "clock-to-output", ("fast", "in"): "hold"}.get((corner, direction))
            if what is None:
                continue
            worst = None
            count = 0
            for name, info in expected.items():
                port = re.sub(r"\[\d+\]$", "", name)
                if info["clock"] != clock or info["direction"] != direction or name in exempt or name not in pins:
                    continue
                if port not in budgets:
                    results.check(False, f"{name} has no budget in the integration notes")
                    continue
                budget, reference = budgets[port]
                if reference != clock:
                    results.check(False, f"{name} has a budget on {reference} but is clocked by {clock}")
                    continue
                for arc in pins[name]["arcs"]:
                    if arc["related"] != clock:
                        continue
                    if corner == "slow" and arc["type"] == "setup_rising":
                        slack = periods[clock] - (arc["worst"] + budget + latencies[clock])
                        label = f"setup {arc['worst']:.1f} + input {budget:.0f} + latency {latencies[clock]:.1f}"
                    elif corner == "slow" and arc["type"] == "rising_edge":
                        slack = periods[clock] - (arc["worst"] - latencies[clock] + budget)
                        label = f"clock-to-output {arc['worst']:.1f} - latency {latencies[clock]:.1f} + output {budget:.0f}"
                    elif corner == "fast" and arc["type"] == "hold_rising":
                        slack = latencies[clock] + 0.0 - arc["worst"]
                        label = f"latency {latencies[clock]:.1f} + input 0 - hold {arc['worst']:.1f}"
                    else:
                        continue
                    count += 1
                    if worst is None or slack < worst[0]:
                        worst = (slack, name, label)
            if worst is None:
                results.check(False, f"{clock} {what} budgets: no {what} arc to check")
                continue
            slack, name, label = worst
            target = f"period {periods[clock]:.0f}" if corner == "slow" else "0"
            results.check(slack >= 0, f"{clock} {what} budgets, {count} arcs: worst {name}, {label} "
                          f"against {target}, slack {slack:+.1f} ps")
    return pins


def check_latency(results, corner, pins, report, derate):
    """Insertion delay of the report against the Liberty's latest clock tree path.

    The report counts the delay of the port's driving cell and the late derate.
    The model is written without input drivers, and its clock tree paths carry
    no derate, so the driver's delay is taken from the report and the model's
    path is scaled by the late derate of the constraints. What remains is the
    effect of the driver's slower edge on the first stage of the tree.
    """
    section(f"Clock latency, {corner} corner")
    for clock in sorted(report):
        arcs = {arc["type"]: arc for arc in pins[clock]["arcs"]}
        if "cell_rise" not in arcs.get("max_clock_tree_path", {"tables": {}})["tables"]:
            results.check(False, f"{clock} has no max clock tree path (cell_rise) in the Liberty")
            continue
        model = max(arcs["max_clock_tree_path"]["tables"]["cell_rise"]) * derate[0]
        measured = report[clock]["max"] - report[clock]["driver"]
        difference = measured - model
        results.check(abs(difference) <= LATENCY_BOUND_PS,
                      f"{clock} insertion delay {report[clock]['max']:.1f} ps in the report less "
                      f"{report[clock]['driver']:.1f} ps of driver = {measured:.1f} ps; Liberty max clock tree path "
                      f"x late derate {derate[0]:g} = {model:.1f} ps; difference {difference:+.1f} ps "
                      f"(bound {LATENCY_BOUND_PS:.0f} ps)")


def check_sdc(results, handoff):
    section("Mode constraints")
    for mode in ("func", "shift"):
        for corner in CORNERS:
            sdc = handoff / f"srd_{mode}_{corner}.sdc"
            text = read_text(sdc)
            problems = []
            if re.search(r"^\s*source\b", text, re.M):
                problems.append("sources a file")
            commands = "\n".join(line for line in text.splitlines() if not line.startswith("#"))
            if "-reference_pin" in commands or "at_mean_arrival" in commands or "$" in re.sub(r"\{[^}]*\}", "", commands):
                problems.append("keeps a reference pin or a variable")
            delays = re.findall(r"^set_(?:input|output)_delay (\S+) ", text, re.M)
            if not delays or any(not re.fullmatch(r"-?\d+(\.\d+)?", value) for value in delays):
                problems.append("has no numeric port delay")
            clocks = re.findall(r"^create_clock -name (\w+) -period (\S+)", text, re.M)
            results.check(not problems and len(clocks) == 2,
                          f"{sdc.name}: {len(delays)} port delays, clocks {clocks}"
                          + (f"; {', '.join(problems)}" if problems else ", self-contained"))


def check_manifest(results, handoff):
    section("Manifest")
    listed = {}
    for line in read_text(handoff / "MANIFEST.txt").splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("file "):
            continue
        fields = line.split(None, 4)
        if len(fields) < 5 or not re.fullmatch(r"[0-9a-f]{16}", fields[3]):
            raise ParseError(f"{handoff / 'MANIFEST.txt'}: cannot parse '{line}'")
        listed[fields[0]] = fields[3]
    present = {path.name for path in handoff.iterdir() if path.is_file() and path.name != "MANIFEST.txt"}
    stale = []
    for name, checksum in sorted(listed.items()):
        if name in present:
            digest = hashlib.sha256()
            with open(handoff / name, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    digest.update(block)
            if digest.hexdigest()[:16] != checksum:
                stale.append(name)
    results.check(set(listed) == present and not stale,
                  f"{len(listed)} files listed, {len(present)} in the folder; unlisted {sorted(present - set(listed))}, "
                  f"absent {sorted(set(listed) - present)}, checksum differs {stale}")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the interface description.")
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--design", default=Path("design.json"), type=Path)
    parser.add_argument("--interface", default=Path("doc/interface.rst"), type=Path)
    parser.add_argument("--integration", default=Path("doc/integration.rst"), type=Path)
    parser.add_argument("--config", default=Path("signoff/srd.toml"), type=Path)
    parser.add_argument("--lef", type=Path, help="abstract to check instead of the hand-off one")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                        help="Liberty to check instead of the hand-off one")
    arguments = parser.parse_args()

    results = Results()
    try:
        top, top_file, rtl = top_ports(arguments.design)
        ports = interface_ports(arguments.interface)
        exempt = {name: "constant output" for name in allowed_ports(arguments.config, "constant_output")}
        exempt.update({name: "unread input" for name in allowed_ports(arguments.config, "unread_input")})
        section(f"Ports of {top} ({top_file}) against the port tables")
        same = {name: (info["width"], info["direction"]) for name, info in rtl.items()} == \
               {name: (info["width"], info["direction"]) for name, info in ports.items()}
        results.check(same, f"{len(rtl)} ports in the RTL, {len(ports)} in the port tables, "
                      f"{sum(info['width'] for info in rtl.values())} bits"
                      + ("" if same else f"; differ in {sorted(name for name in set(rtl) | set(ports) if rtl.get(name, {}).get('width') != ports.get(name, {}).get('width') or rtl.get(name, {}).get('direction') != ports.get(name, {}).get('direction'))[:6]}"))
        for name, info in rtl.items():
            if name in ports:
                ports[name]["direction"] = info["direction"]
        budgets = port_budgets(arguments.integration, ports)
        design = json.loads(read_text(arguments.design))
        periods = {clock["port"]: clock["period_ns"] * 1000.0 for clock in design["clocks"]}

        lef = arguments.lef or arguments.handoff / f"{top}.lef"
        check_lef(results, lef, arguments.def_file, ports, top)

        libraries = {corner: arguments.handoff / f"{top}_{corner}.lib" for corner in CORNERS}
        for replacement in arguments.lib:
            corner, _, file_name = replacement.partition("=")
            if corner not in libraries:
                raise ParseError(f"--lib {replacement}: unknown corner")
            libraries[corner] = Path(file_name)

        for corner in CORNERS:
            report = clock_report(arguments.handoff / f"clock_{corner}.txt", corner, sorted(periods))
            derate = sdc_derates(arguments.handoff / f"{top}_func_{corner}.sdc")
            # Count the budgets from the mean sink arrival without the port's driver,
            # which is where the model's arcs start.
            latencies = {clock: report[clock]["mean"] - report[clock]["driver"] for clock in report}
            pins = check_liberty(results, libraries[corner], corner, top, ports, exempt, budgets,
                                 periods, latencies)
            check_latency(results, corner, pins, report, derate)
        check_sdc(results, arguments.handoff)
        check_manifest(results, arguments.handoff)
    except ParseError as error:
        print(f"  FAIL  {error}", flush=True)
        results.failed += 1
        print(f"\nviews: {results.passed} passed, {results.failed} failed")
        return 1
    print(f"\nviews: {results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
