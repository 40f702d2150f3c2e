#!/usr/bin/env python3
# Layer check of the M7 stack

import argparse
import gzip
import re
import sys

# Layers above M7, with their GDS numbers in the ASAP7 layer map and rule deck
REMOVED = {"V7": 75, "M8": 80, "V8": 85, "M9": 90, "V9": 95, "Pad": 96}
REMOVED_VIAS = ("VIA78", "VIA89", "VIA9Pad", "M8_M7", "M9_M8", "Pad_M9")
LAYER_WORD = "|".join(REMOVED)


def check_gds(path):
    try:
        import klayout.db as kdb
    except ImportError:
        return [f"{path}: the klayout Python module is missing, so the GDS cannot be read"]
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return [f"{path}: unreadable ({error})"]
    if layout.top_cells() == []:
        return [f"{path}: no top cell"]

    # Count shapes on each removed layer, in every cell as placed
    faults = []
    numbers = {number: name for name, number in REMOVED.items()}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        count = 0
        for top in layout.top_cells():
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                count += 1
                iterator.next()
        if count:
            faults.append(f"{path}: {count} shapes on {numbers[info.layer]} ({info.layer}/{info.datatype})")
    print(f"check_layers: {path}: {len(layout.layer_indexes())} layers read")
    return faults


def check_def(path):
    try:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
            text = handle.read()
    except OSError as error:
        return [f"{path}: unreadable ({error})"]
    if "DESIGN" not in text:
        return [f"{path}: not a DEF"]

    # Find layer names where DEF names a layer, and vias built on removed layers
    patterns = [
        rf"\b(?:LAYER|ROUTED|FIXED|COVER|NEW|RECT|POLYGON|SHIELD \S+)\s+({LAYER_WORD})\b",
        rf"\+ LAYERS\s+(?:\S+\s+){{0,2}}({LAYER_WORD})\b",
        rf"\b(\S*(?:{'|'.join(REMOVED_VIAS)})\S*)",
    ]
    faults = []
    for number, line in enumerate(text.splitlines(), 1):
        for pattern in patterns:
            match = re.search(pattern, line)
            if match:
                faults.append(f"{path}:{number}: {match.group(1)} in: {line.strip()[:100]}")
                break
    print(f"check_layers: {path}: {number} lines read")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Fail on any shape or reference on V7 or above")
    parser.add_argument("files", nargs="+", help="GDS or DEF files")
    arguments = parser.parse_args()

    faults = []
    for path in arguments.files:
        if path.endswith((".gds", ".gds.gz", ".gds2")):
            faults += check_gds(path)
        elif path.endswith((".def", ".def.gz")):
            faults += check_def(path)
        else:
            faults.append(f"{path}: neither GDS nor DEF")
    for fault in faults[:50]:
        print(f"check_layers: FAIL {fault}")
    if faults:
        print(f"check_layers: FAIL, {len(faults)} faults")
        sys.exit(1)
    print(f"check_layers: PASS, nothing on {' '.join(REMOVED)} in {len(arguments.files)} files")


if __name__ == "__main__":
    main()
