import re
import sys

import klayout.db as db

KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE", "TAPER", "TAPERRULE"}

# cut layers in the platform's layer map
CUTS = {21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8"}


def def_counts(def_file):
    """Components and via placements of a DEF, counted from its text."""
    components = None
    vias = 0
    section = None
    with open(def_file) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                components = int(words[1])
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            if section is None:
                continue
            for match in re.finditer(r"\)\s+([A-Za-z_][^\s;()]*)(\s+DO\s+(\d+)\s+BY\s+(\d+))?", line):
                if match.group(1) in KEYWORDS:
                    continue
                vias += int(match.group(3)) * int(match.group(4)) if match.group(2) else 1
    if components is None:
        raise ValueError(f"{def_file} has no COMPONENTS section")
    return components, vias


def check_gds(gds_file, def_file, top_name):
    """Top cell, cell instances and vias of a streamed GDS against its DEF; returns the errors."""
    errors = 0
    components, def_vias = def_counts(def_file)

    layout = db.Layout()
    layout.read(gds_file)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        print(f"error: top cells {tops}, expected {top_name}")
        return 1
    top = layout.cell(top_name)

    cells = 0
    vias = 0
    for instance in top.each_inst():
        count = instance.size()
        if instance.cell.name.startswith("VIA_"):
            vias += count
        else:
            cells += count

    cut_layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 0 and info.layer in CUTS:
            shapes = db.RecursiveShapeIterator(layout, top, index)
            cut_layers[CUTS[info.layer]] = sum(1 for _ in shapes)

    print(f"{gds_file}: top cell {top_name}, {layout.cells()} cells in the library")
    print(f"  cell instances {cells}, DEF components {components}")
    print(f"  via placements {vias}, DEF via references {def_vias}")
    print("  cuts " + ", ".join(f"{name} {count}" for name, count in sorted(cut_layers.items())))
    if cells != components:
        print(f"error: {cells} cell instances in the GDS against {components} DEF components")
        errors += 1
    if vias != def_vias:
        print(f"error: {vias} via placements in the GDS against {def_vias} in the DEF")
        errors += 1
    for name in CUTS.values():
        if cut_layers.get(name, 0) == 0:
            print(f"error: no {name} cuts in the GDS")
            errors += 1
    return errors


if __name__ == "__main__":
    gds_file, def_file, top_name = sys.argv[1:]
    sys.exit(1 if check_gds(gds_file, def_file, top_name) else 0)
