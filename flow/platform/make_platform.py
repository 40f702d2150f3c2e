#!/usr/bin/env python3
# ASAP7 platform cut at M7

import argparse
import os
import re
import shutil
import sys

REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
REMOVED_GDS_LAYERS = {75, 80, 85, 90, 95}
REMOVED_WORD = re.compile(r"\b(" + "|".join(REMOVED_LAYERS) + r")\b")
REMOVED_VIA_WORD = re.compile(r"\b(VIA78|VIA89|VIA9Pad|M8_M7|M9_M8|Pad_M9)\b")
TOP_METAL = 7

# Folders used as they are
LINKED_FOLDERS = ["lib", "gds", "verilog", "yoSys", "drc"]

# Files that name no removed layer
COPIED_FILES = ["config.mk", "liberty_suppressions.tcl", "fastroute.tcl",
                "openRoad/tapcell.tcl"]


def names_removed(text):
    return REMOVED_WORD.search(text) or REMOVED_VIA_WORD.search(text)


def lef_statements(lines):
    """Split block lines into statements that end with a semicolon outside quotes."""
    statements = []
    current = []
    quoted = False
    for line in lines:
        current.append(line)
        code = line if quoted else line.split("#")[0]
        if code.count('"') % 2:
            quoted = not quoted
        if not quoted and (code.rstrip().endswith(";") or not code.strip()):
            statements.append(current)
            current = []
    if current:
        statements.append(current)
    return statements


def code_of(lines):
    return "".join(line.split("#")[0] for line in lines)


def cut_lef(text, log):
    lines = text.splitlines(keepends=True)
    output = []
    index = 0
    header = re.compile(r"^\s*(LAYER|VIA|VIARULE|NONDEFAULTRULE|SITE|MACRO|PROPERTYDEFINITIONS|UNITS)\b\s*(\S*)[^;]*$")
    while index < len(lines):
        line = lines[index]
        match = header.match(line.split("#")[0])
        if not match:
            if names_removed(code_of([line])):
                raise SystemExit(f"tech LEF: unhandled top-level reference: {line.strip()}")
            output.append(line)
            index += 1
            continue

        # Collect the block up to its END line
        keyword, name = match.group(1), match.group(2)
        end_name = keyword if keyword in ("PROPERTYDEFINITIONS", "UNITS") else name
        end = re.compile(r"^\s*END\s+" + re.escape(end_name) + r"\s*$")
        body_end = index + 1
        while body_end < len(lines) and not end.match(lines[body_end]):
            body_end += 1
        if body_end == len(lines):
            raise SystemExit(f"tech LEF: no END for {keyword} {name}")
        body = lines[index + 1:body_end]
        index = body_end + 1

        # Drop removed layers and every via or rule that names one
        layers = [b for b in body if re.match(r"^\s*LAYER\s+\S+\s*;", b)]
        if keyword == "LAYER" and name in REMOVED_LAYERS or \
                keyword in ("VIA", "VIARULE", "NONDEFAULTRULE") and names_removed(code_of(layers)):
            log.append(f"tech LEF: removed {keyword} {name}")
            while index < len(lines) and not lines[index].strip():
                index += 1
            continue

        # Drop properties and rules of kept blocks that name a removed layer
        output.append(line)
        for statement in lef_statements(body):
            if names_removed(code_of(statement)):
                log.append(f"tech LEF: removed from {keyword} {name}: {statement[0].strip()[:60]}")
                continue
            output.extend(statement)
        output.append(lines[body_end])
    return "".join(output)


def cut_tcl(text, log, label):
    output = []
    lines = text.splitlines(keepends=True)
    for number, line in enumerate(lines):
        if not names_removed(line):
            output.append(line)
            continue
        continued = line.rstrip().endswith("\\") or (number > 0 and lines[number - 1].rstrip().endswith("\\"))
        if continued:
            raise SystemExit(f"{label}: removed layer in a continued command: {line.strip()}")
        log.append(f"{label}: removed: {line.strip()}")
    return "".join(output)


def cut_lyt(text, log, lef_path):
    def layer_map(match):
        entries = re.findall(r"'([^']*)'", match.group(1))
        kept = []
        for entry in entries:
            layer = entry.split(":")[0].strip().split(".")[0]
            if layer in REMOVED_LAYERS:
                log.append(f"KLayout lyt: removed map entry {entry}")
            else:
                kept.append(f"'{entry}'")
        return "<layer-map>layer_map(" + ";".join(kept) + ")</layer-map>"

    text = re.sub(r"<layer-map>layer_map\((.+?)\)</layer-map>", layer_map, text)
    output = []
    for line in text.splitlines(keepends=True):
        if re.search(r"<(connection|symbols)>", line) and names_removed(line):
            log.append(f"KLayout lyt: removed {line.strip()}")
            continue
        output.append(line)
    text = "".join(output)
    text = re.sub(r"<lef-files>.*?</lef-files>", f"<lef-files>{lef_path}</lef-files>", text)
    text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{os.path.dirname(lef_path).replace('/lef', '/KLayout')}</base-path>", text)
    return text


def cut_lyp(text, log):
    blocks = re.split(r"(?s)(<properties>.*?</properties>)", text)
    output = []
    for block in blocks:
        source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", block)
        if block.startswith("<properties>") and source and int(source.group(1)) in REMOVED_GDS_LAYERS:
            name = re.search(r"<name>(.*?)</name>", block)
            log.append(f"KLayout lyp: removed {name.group(1).strip() if name else source.group(0)}")
            continue
        output.append(block)

    # Drop the blank lines left by each removed block
    return re.sub(r"\n(?:[ ]*\n)+", "\n", "".join(output))


def cut_rcx(text, log):
    """Keep metals 1 to 7 and only the neighbours that exist in the cut stack."""
    sections = re.split(r"\n(?=Metal \d+ )", text)
    output = []
    for section in sections:
        head = re.match(r"Metal (\d+) (\w+)(.*)", section)
        if not head:
            output.append(re.sub(r"LayerCount \d+", f"LayerCount {TOP_METAL}", section))
            continue
        metal = int(head.group(1))
        numbers = [int(n) for n in re.findall(r"\d+", head.group(3))]
        if metal > TOP_METAL or any(n > TOP_METAL for n in numbers):
            continue

        # The top metal has nothing above it, as the kit's top layer
        if metal == TOP_METAL and head.group(2) in ("UNDER", "DIAGUNDER") and not numbers:
            section = re.sub(r"WIDTH Table .*", "WIDTH Table 0 entries: ", section)
        if metal == TOP_METAL and head.group(2) == "OVERUNDER":
            continue
        output.append(section)
    log.append(f"RCX rules: LayerCount {TOP_METAL}, metals above M{TOP_METAL} and their couplings removed")
    result = "\n".join(output)
    if not result.rstrip().endswith("END DensityModel 0"):
        result = result.rstrip() + "\nEND DensityModel 0\n"
    return result


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Build the ASAP7 platform with the metal stack cut at M7")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", default="build/platform/asap7_m7")
    parser.add_argument("--derate", help="Tcl file that the flow sources as the platform's derate.tcl")
    arguments = parser.parse_args()
    kit = os.path.abspath(arguments.kit)
    out = os.path.abspath(arguments.out)
    log = []

    # Start from an empty folder
    print(f"make_platform: {kit} -> {out}")
    if os.path.lexists(out):
        shutil.rmtree(out)
    os.makedirs(out)

    # Link the views that no layer cut touches
    for folder in LINKED_FOLDERS:
        os.symlink(os.path.join(kit, folder), os.path.join(out, folder))
    for name in sorted(os.listdir(os.path.join(kit, "lef"))):
        if name != "asap7_tech_1x_201209.lef":
            os.makedirs(os.path.join(out, "lef"), exist_ok=True)
            os.symlink(os.path.join(kit, "lef", name), os.path.join(out, "lef", name))

    # Copy the flow scripts that name no removed layer
    for name in COPIED_FILES:
        write(os.path.join(out, name), cut_tcl(read(os.path.join(kit, name)), log, name))
    for name in sorted(os.listdir(os.path.join(kit, "openRoad/pdn"))):
        relative = os.path.join("openRoad/pdn", name)
        write(os.path.join(out, relative), cut_tcl(read(os.path.join(kit, relative)), log, relative))

    # Link the project's derates where ORFS looks for a platform's own
    if arguments.derate:
        os.symlink(os.path.abspath(arguments.derate), os.path.join(out, "derate.tcl"))
        log.append(f"derate.tcl: linked to {os.path.abspath(arguments.derate)}")

    # Cut the technology LEF
    tech_lef = os.path.join(out, "lef/asap7_tech_1x_201209.lef")
    write(tech_lef, cut_lef(read(os.path.join(kit, "lef/asap7_tech_1x_201209.lef")), log))

    # Cut tracks and RC
    for name in ["openRoad/make_tracks.tcl", "setRC.tcl"]:
        write(os.path.join(out, name), cut_tcl(read(os.path.join(kit, name)), log, name))

    # Cut the KLayout technology and layer properties
    write(os.path.join(out, "KLayout/asap7.lyt"), cut_lyt(read(os.path.join(kit, "KLayout/asap7.lyt")), log, tech_lef))
    write(os.path.join(out, "KLayout/asap7.lyp"), cut_lyp(read(os.path.join(kit, "KLayout/asap7.lyp")), log))

    # Cut the extraction rules
    write(os.path.join(out, "rcx_patterns.rules"), cut_rcx(read(os.path.join(kit, "rcx_patterns.rules")), log))

    # Audit every file of the copy, linked views included
    problems = []
    for root, folders, files in os.walk(out, followlinks=True):
        folders[:] = [f for f in folders if f not in ("lib", "gds", "drc")]
        for name in files:
            path = os.path.join(root, name)
            if name.endswith((".gz", ".gds", ".lib")):
                continue
            for number, line in enumerate(read(path).splitlines(), 1):
                text = line.split("#")[0] if name.endswith((".lef", ".tcl", ".mk")) else line
                if name == "rcx_patterns.rules":
                    continue
                if names_removed(text) or (name.endswith((".lyt", ".lyp")) and re.search(r"\b(75|80|85|90|95)/\d+", text)):
                    problems.append(f"{os.path.relpath(path, out)}:{number}: {line.strip()[:80]}")
    rules = read(os.path.join(out, "rcx_patterns.rules"))
    if re.search(rf"^Metal ({'|'.join(str(n) for n in range(TOP_METAL + 1, 11))}) ", rules, re.M):
        problems.append("rcx_patterns.rules: a metal above the cut remains")

    # Record what was removed
    write(os.path.join(out, "CUT.txt"), "\n".join(log) + "\n")
    for entry in log:
        print(f"  {entry}")
    if problems:
        for problem in problems:
            print(f"make_platform: FAIL {problem}")
        sys.exit(1)
    print(f"make_platform: PASS, {len(log)} removals, no reference to {' '.join(REMOVED_LAYERS)} left")


if __name__ == "__main__":
    main()
