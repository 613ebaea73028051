"""Error of the wire estimates against extraction"""

import argparse
import os
import sys

import numpy

MODELS = ["placement", "global", "calibrated_placement", "calibrated"]
SRAM_INPUTS = ("wd_in", "addr_in", "we_in", "ce_in", "w_mask_in")
CLASSES = ["scan hop, same leaf", "scan hop, between leaves", "functional, same leaf",
           "functional, between leaves", "port", "SRAM pin", "fabric clock"]


def fail(message):
    print(f"correlate: FAIL {message}")
    sys.exit(1)


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if numpy.isfinite(value) and abs(value) < 1e6 else None


# Read one model's endpoint slacks and clock arrivals
def read_model(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    endpoints = {}
    clocks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in "EC":
                fail(f"unparsed line in {path}: {line.strip()}")
            table = endpoints if fields[0] == "E" else clocks
            table[fields[1]] = (number(fields[2]), number(fields[3]))
    if not endpoints or not clocks:
        fail(f"{path} has no endpoints or no clock pins")
    return endpoints, clocks


# Class of a hold endpoint from its pin, its start and their clocks
def hold_class(endpoint, start, clock, start_clock, leaves):
    if "clk_fab" in (clock, start_clock):
        return "fabric clock"
    if "/" not in endpoint or "/" not in start:
        return "port"
    if endpoint.rsplit("/", 1)[-1].split("[")[0] in SRAM_INPUTS or start.endswith("/clk"):
        return "SRAM pin"
    capture = endpoint.rsplit("/", 1)[0] + "/CLK"
    launch = start.rsplit("/", 1)[0] + "/CLK"
    if capture not in leaves or launch not in leaves:
        fail(f"no leaf net for the clock pins of {start} to {endpoint}")
    where = "same leaf" if leaves[capture] == leaves[launch] else "between leaves"
    kind = "scan hop" if endpoint.endswith("/SI") else "functional"
    return f"{kind}, {where}"


def read_table(path, columns):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                fail(f"unparsed line in {path}: {line.strip()}")
            rows.append(fields)
    return rows


def read_classes(directory, corner):
    leaves = dict(read_table(os.path.join(directory, "leaves.tsv"), 2))
    rows = read_table(os.path.join(directory, f"classes_{corner}.tsv"), 4)
    return {row[0]: hold_class(*row, leaves) for row in rows}


def summary(errors):
    errors = numpy.array(errors)
    return (f"{len(errors):6d} {errors.mean():+7.2f} {errors.std():6.2f} "
            f"{numpy.percentile(errors, 1):+7.2f} {errors.min():+7.2f} {errors.max():+7.2f}")


HEADER = f"{'':28} {'count':>6} {'mean':>7} {'sigma':>6} {'1%':>7} {'min':>7} {'max':>7}"


# Compare the worst endpoints of each check under each model
def compare(directory, corner, worst, hold_target, low, high):
    extracted, extracted_clocks = read_model(os.path.join(directory, f"extracted_{corner}.tsv"))
    models = {}
    for model in MODELS:
        path = os.path.join(directory, f"{model}_{corner}.tsv")
        if model.startswith("calibrated") and not os.path.exists(path):
            continue
        models[model] = read_model(path)
    print(f"Corner {corner}: {len(extracted)} endpoints, {len(extracted_clocks)} clock pins")
    print("Errors are estimate minus extraction, in ps; a positive hold error means the estimate is optimistic.")

    for check, column in [("setup", 0), ("hold", 1)]:
        print()
        print(f"{check} slack of the {worst} worst endpoints (by extraction or by the estimate)")
        print(HEADER)
        for model, (endpoints, _) in models.items():
            ranked = sorted((value[column], name) for name, value in extracted.items() if value[column] is not None)
            chosen = {name for _, name in ranked[:worst]}
            ranked = sorted((value[column], name) for name, value in endpoints.items() if value[column] is not None)
            chosen |= {name for _, name in ranked[:worst]}
            errors = [endpoints[name][column] - extracted[name][column] for name in chosen
                      if name in endpoints and endpoints[name][column] is not None and extracted[name][column] is not None]
            if not errors:
                fail(f"no {check} endpoint to compare for {model}")
            print(f"{model:28} {summary(errors)}")

    print()
    print("clock arrival at the register and SRAM clock pins (late, rising)")
    print(HEADER)
    for model, (_, clocks) in models.items():
        errors = [clocks[name][0] - extracted_clocks[name][0] for name in extracted_clocks
                  if name in clocks and clocks[name][0] is not None and extracted_clocks[name][0] is not None]
        if not errors:
            fail(f"no clock pin to compare for {model}")
        print(f"{model:28} {summary(errors)}")

    classes = read_classes(directory, corner)
    if not classes:
        fail(f"no hold endpoint was classified at the {corner} corner")
    print()
    print(f"hold slack by class, endpoints under 40 ps extracted whose estimate lies within {low:.0f} to {high:.0f} ps,")
    print("where repair leaves them; margin = target + worst optimism")
    print(f"{'class':27} {'model':21} {'count':>6} {'mean':>7} {'sigma':>6} {'1%':>7} {'min':>7} {'max':>7} {'margin':>7}")
    for name in CLASSES:
        members = [pin for pin, kind in classes.items() if kind == name]
        for model, (endpoints, _) in models.items():
            errors = [endpoints[pin][1] - extracted[pin][1] for pin in members
                      if pin in endpoints and endpoints[pin][1] is not None and extracted[pin][1] is not None
                      and low <= endpoints[pin][1] < high]
            if len(errors) < 2:
                print(f"{name:27} {model:21} {len(errors):6d} endpoints")
                continue
            print(f"{name:27} {model:21} {summary(errors)} {hold_target + max(errors):+7.2f}")

    # Split the error of register paths into skew and data
    print()
    print(f"register-to-register hold error within {low:.0f} to {high:.0f} ps, split into the skew's part and the data's")
    print(f"{'model':21} {'count':>6} {'corr':>6} {'skew sigma':>11} {'skew max':>9} {'data sigma':>11} {'data max':>9}")
    starts = {row[0]: row[1] for row in read_table(os.path.join(directory, f"classes_{corner}.tsv"), 4)}
    for model, (endpoints, clocks) in models.items():
        totals = []
        skews = []
        for pin, kind in classes.items():
            if not kind.startswith(("scan hop", "functional")):
                continue
            estimate = endpoints.get(pin, (None, None))[1]
            actual = extracted[pin][1]
            if estimate is None or actual is None or not low <= estimate < high:
                continue
            capture = pin.rsplit("/", 1)[0] + "/CLK"
            launch = starts[pin].rsplit("/", 1)[0] + "/CLK"
            capture_error = clocks[capture][1] - extracted_clocks[capture][1]
            launch_error = clocks[launch][1] - extracted_clocks[launch][1]
            totals.append(estimate - actual)
            skews.append(launch_error - capture_error)
        if len(totals) < 2:
            print(f"{model:21} {len(totals):6d} endpoints")
            continue
        totals = numpy.array(totals)
        skews = numpy.array(skews)
        data = totals - skews
        print(f"{model:21} {len(totals):6d} {numpy.corrcoef(totals, skews)[0, 1]:6.2f} "
              f"{skews.std():11.2f} {skews.max():+9.2f} {data.std():11.2f} {data.max():+9.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--worst", type=int, default=1000)
    parser.add_argument("--hold-target", type=float, default=5.0)
    parser.add_argument("--near", type=float, nargs=2, default=[10.0, 22.0])
    arguments = parser.parse_args()
    for corner in ["slow", "fast"]:
        compare(arguments.directory, corner, arguments.worst, arguments.hold_target, *arguments.near)
        print()


if __name__ == "__main__":
    main()
