"""Wire resistance and capacitance per layer from a routed design"""

import argparse
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67"]


def fail(message):
    print(f"rc_fit: FAIL {message}")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


# Read each routed net's length per layer and its vias from the DEF
def read_def(path):
    nets = {}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("NETS "):
                break
        else:
            fail(f"{path} has no NETS section")
        name = None
        record = None
        last = None
        for line in lines:
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = clean(text.split()[1])
                record = {"use": "SIGNAL", "length": [0.0] * len(LAYERS), "vias": [0] * len(VIAS)}
                nets[name] = record
            if record is None:
                continue
            if "+ USE " in text:
                record["use"] = text.split("+ USE ")[1].split()[0]
            match = re.search(r"(?:ROUTED|NEW) (M\d)\s+(.*)", text)
            if not match:
                continue
            layer, rest = match.groups()
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            previous = None
            coordinates = []
            for x, y in points:
                px = previous[0] if x == "*" else int(x)
                py = previous[1] if y == "*" else int(y)
                previous = (px, py)
                coordinates.append(previous)
            if layer in LAYERS and len(coordinates) >= 2 and "RECT" not in rest:
                index = LAYERS.index(layer)
                for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
                    record["length"][index] += (abs(x1 - x0) + abs(y1 - y0)) / 1000.0
            via = re.search(r"\)\s+(VIA\d\d)\b", rest)
            if via and via.group(1) in VIAS:
                record["vias"][VIAS.index(via.group(1))] += 1
        else:
            fail(f"{path} ends inside NETS")
    return nets


# Read each net's total capacitance and summed resistance from the SPEF
def read_spef(path):
    names = {}
    nets = {}
    with open(path) as handle:
        section = None
        current = None
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                key = fields[1]
                name = clean(names.get(key, key.lstrip("*")))
                current = {"cap": float(fields[2]) * 1e3, "res": 0.0}
                nets[name] = current
                section = "net"
                continue
            if section == "map":
                fields = line.split(maxsplit=1)
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1].strip()
                elif line.strip() and not line.startswith("*"):
                    section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                section = None
                continue
            if section == "res":
                fields = line.split()
                if len(fields) != 4:
                    fail(f"unparsed resistor line in {path}: {line.strip()}")
                current["res"] += float(fields[3])
    if not nets:
        fail(f"{path} has no D_NET")
    return nets


# Fit capacitance and resistance per micron for each layer
def fit(rows, columns, values):
    matrix = numpy.array(rows, dtype=float)
    target = numpy.array(values, dtype=float)
    used = matrix.sum(axis=0) > 0
    solution = numpy.zeros(matrix.shape[1])
    solution[used], *_ = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)
    predicted = matrix @ solution
    error = predicted - target
    return solution, used, error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--min-length", type=float, default=5.0)
    arguments = parser.parse_args()

    print(f"Reading {arguments.def_file}")
    routes = read_def(arguments.def_file)
    print(f"Reading {arguments.spef_file}")
    parasitics = read_spef(arguments.spef_file)
    common = [name for name in routes if name in parasitics]
    print(f"Nets: {len(routes)} routed, {len(parasitics)} extracted, {len(common)} in both")
    if len(common) < 0.9 * len(parasitics):
        fail("fewer than nine tenths of the extracted nets were found in the DEF")

    via_resistance = {"VIA12": 17.2, "VIA23": 17.2, "VIA34": 17.2, "VIA45": 11.8, "VIA56": 11.8, "VIA67": 8.2}
    for use in ["SIGNAL", "CLOCK"]:
        selected = [name for name in common if routes[name]["use"] == use
                    and sum(routes[name]["length"]) >= arguments.min_length]
        if len(selected) < 20:
            fail(f"only {len(selected)} {use.lower()} nets to fit")
        lengths = [routes[name]["length"] for name in selected]
        caps = [parasitics[name]["cap"] for name in selected]
        # Take the vias' own resistance off before fitting the layers
        wire_res = [parasitics[name]["res"] - sum(count * via_resistance[via] for count, via in zip(routes[name]["vias"], VIAS))
                    for name in selected]
        cap_per_um, used, cap_error = fit(lengths, LAYERS, caps)
        res_per_um, _, res_error = fit(lengths, LAYERS, wire_res)
        total = numpy.array(lengths).sum(axis=0)
        print()
        print(f"{use.lower()} nets: {len(selected)}, {total.sum():.0f} um")
        print(f"{'layer':6} {'length um':>10} {'share':>6} {'C fF/um':>8} {'R ohm/um':>9}")
        for index, layer in enumerate(LAYERS):
            if not used[index]:
                continue
            print(f"{layer:6} {total[index]:10.0f} {100 * total[index] / total.sum():5.1f}% "
                  f"{cap_per_um[index]:8.4f} {res_per_um[index]:9.4f}")
        weights = total / total.sum()
        print(f"{'mean':6} {'':10} {'':6} {float(weights @ cap_per_um):8.4f} {float(weights @ res_per_um):9.4f}")
        caps = numpy.array(caps)
        print(f"fit error: capacitance rms {numpy.sqrt(numpy.mean(cap_error ** 2)):.3f} fF on a mean of {caps.mean():.3f} fF")
        print(f"fit error: resistance rms {numpy.sqrt(numpy.mean(res_error ** 2)):.1f} ohm on a mean of {numpy.mean(wire_res):.1f} ohm")


if __name__ == "__main__":
    main()
