"""Routed layout shapes"""

import os
import sys

import odb

SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
SKIPPED_CELLS = {"CORE_SPACER", "CORE_WELLTAP"}


def unit_of(instance_name):
    """Name the top-level instance that holds a cell, srd for the top itself."""
    name = instance_name.replace("\\", "")
    return name.split("/", 1)[0] if "/" in name else "srd"


def main(database_file, shapes_file):
    """Write the die, the macros, the cells by unit and the signal wires."""
    if not os.path.exists(database_file):
        sys.exit(f"{database_file} is missing")
    print(f"Reading {database_file}")
    database = odb.dbDatabase.create()
    odb.read_db(database, database_file)
    block = database.getChip().getBlock()

    with open(shapes_file + ".new", "w") as out:
        out.write(f"units {block.getDbUnitsPerMicron()}\n")
        die = block.getDieArea()
        out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")

        # Write the macros and the standard cells with their units
        macros = 0
        cells = 0
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                kind = "macro"
                macros += 1
            elif master.getType().startswith("CORE") and master.getType() not in SKIPPED_CELLS:
                kind = f"cell {unit_of(inst.getName())}"
                cells += 1
            else:
                continue
            box = inst.getBBox()
            out.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        print(f"Wrote {macros} macros and {cells} standard cells")

        # Write the routed wires of the signal and clock nets on M2 to M7
        # The power grid is special wiring of the supply nets, so leaving out
        # those nets leaves out every strap and rail.
        wires = 0
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            wire = net.getWire()
            if wire is None:
                continue
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    if not shape.isSegment():
                        continue
                    layer = shape.getTechLayer().getName()
                    if layer in SIGNAL_LAYERS:
                        out.write(f"{layer} {shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}\n")
                        wires += 1
        print(f"Wrote {wires} wire segments")

    # Refuse a database without placement or routing
    if cells == 0 or wires == 0:
        os.remove(shapes_file + ".new")
        sys.exit(f"{database_file} has {cells} standard cells and {wires} routed wire segments")
    os.replace(shapes_file + ".new", shapes_file)
    print(f"Wrote {shapes_file}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: layout_shapes.py DATABASE.odb SHAPES.txt")
    main(sys.argv[1], sys.argv[2])
