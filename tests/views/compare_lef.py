"""Abstract of one release against another"""

import re
import sys


def fail(message):
    print(f"compare_lef: FAIL {message}")
    sys.exit(1)


# Read the size, pins and obstructions of the block's macro
def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} cannot be read ({error})")
    match = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not match:
        fail(f"{path} has no MACRO")
    name, body = match.groups()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1(?=\s)", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+)", pin_body)
        use = re.search(r"USE (\S+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not shapes:
            fail(f"{path}: pin {pin} has no shape")
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = sorted(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else []
    if not pins:
        fail(f"{path} has no pins")
    return name, size.groups(), pins, obstructions


def main():
    if len(sys.argv) != 3:
        fail("usage: compare_lef.py OLD.lef NEW.lef")
    old_path, new_path = sys.argv[1:]
    print(f"comparing {new_path} with {old_path}")
    old = read_abstract(old_path)
    new = read_abstract(new_path)
    differences = []
    if old[0] != new[0]:
        differences.append(f"macro {old[0]} became {new[0]}")
    if old[1] != new[1]:
        differences.append(f"size {' by '.join(old[1])} became {' by '.join(new[1])}")
    for pin in sorted(set(old[2]) | set(new[2])):
        if pin not in new[2]:
            differences.append(f"pin {pin} is gone")
        elif pin not in old[2]:
            differences.append(f"pin {pin} is new")
        elif old[2][pin] != new[2][pin]:
            differences.append(f"pin {pin} changed: {old[2][pin]} to {new[2][pin]}")
    if old[3] != new[3]:
        differences.append(f"obstruction layers {old[3]} became {new[3]}")
    print(f"macro {new[0]}, size {' by '.join(new[1])} um, {len(new[2])} pins, obstructions on {len(new[3])} layers")
    for line in differences[:20]:
        print(f"  {line}")
    if differences:
        fail(f"{len(differences)} differences")
    print("compare_lef: PASS, size, pin names, directions, shapes and layers are equal")


if __name__ == "__main__":
    main()
