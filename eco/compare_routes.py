#!/usr/bin/env python3
"""Comparison of an ECO's routed DEF with its base's"""

# Lists the components added, removed, moved and resized, and every net whose routing changed: the
# nets whose pins the patch changed, and the nets that the router moved besides. Fails when a start
# cell moved, when the router moved a net that the allowed list does not cover, or when an entry of
# the list covers no net of the base.

import argparse
import re
import sys

FILL_PREFIXES = ("FILLER", "DECAP")


def read_def(path):
    """Return the components and the routing text of each net of a DEF."""
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                entry = []
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                entry = [stripped]
            else:
                entry.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(entry)
                name = text.split()[1]
                if section == "components":
                    components[name] = component_state(text)
                else:
                    nets[name] = net_state(text)
                entry = []
    if not components or not nets:
        raise SystemExit("compare_routes: FAIL, no COMPONENTS or NETS section in %s" % path)
    return components, nets


def component_state(text):
    """Master, status, place and orientation of a component."""
    words = text.split()
    master = words[2]
    match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not match:
        raise SystemExit("compare_routes: FAIL, unparsed component line: %s" % text[:120])
    return master, match.group(1), (int(match.group(2)), int(match.group(3))), match.group(4)


def net_state(text):
    """Pins and routing of a net, each as text."""
    head, _, routing = text.partition("+ ROUTED")
    pins = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", head)))
    return pins, routing.strip()


def is_fill(master):
    return master.startswith(FILL_PREFIXES)


def read_allowed(paths):
    """Nets the router may move, each with its reason: 'NET -- reason' or 'pin:NAME -- reason' per line."""
    allowed = {}
    for path in paths:
        read_allowed_file(path, allowed)
    return allowed


def read_allowed_file(path, allowed):
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, separator, reason = line.partition(" -- ")
            if not separator or not reason.strip():
                raise SystemExit("compare_routes: FAIL, allowed net without a reason: %s" % line)
            allowed[name.strip()] = reason.strip()


def allowed_key(name, pins, allowed):
    """The entry of the allowed list that covers a net: its name, or one of its pins' names."""
    if name in allowed:
        return name
    for pin in pins:
        key = "pin:" + pin.split()[-1]
        if key in allowed:
            return key
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's routed DEF")
    parser.add_argument("--eco", required=True, help="the ECO's routed DEF")
    parser.add_argument("--allowed", action="append", default=[],
                        help="a list of nets that the router may move, with reasons (repeatable)")
    parser.add_argument("--out", required=True, help="report to write")
    arguments = parser.parse_args()

    base_components, base_nets = read_def(arguments.base)
    eco_components, eco_nets = read_def(arguments.eco)
    allowed = read_allowed(arguments.allowed)
    lines = []
    failures = []

    # Compare the components
    added = sorted(set(eco_components) - set(base_components))
    removed = sorted(set(base_components) - set(eco_components))
    moved = []
    resized = []
    for name in sorted(set(base_components) & set(eco_components)):
        base_master, _, base_place, base_orient = base_components[name]
        eco_master, _, eco_place, eco_orient = eco_components[name]
        if base_master != eco_master:
            resized.append("%s %s -> %s" % (name, base_master, eco_master))
        if (base_place, base_orient) != (eco_place, eco_orient):
            moved.append(name)
    for kind, names, master_of in (("added", added, eco_components), ("removed", removed, base_components)):
        logic = [n for n in names if not is_fill(master_of[n][0])]
        fill = [n for n in names if is_fill(master_of[n][0])]
        lines.append("cells %s: %d logic, %d fill" % (kind, len(logic), len(fill)))
        for name in logic + fill:
            lines.append("  %s %s" % (name, master_of[name][0]))
    lines.append("cells resized: %d" % len(resized))
    lines.extend("  " + entry for entry in resized)
    lines.append("cells moved: %d" % len(moved))
    lines.extend("  " + name for name in moved)
    if moved:
        failures.append("%d start cells moved" % len(moved))

    # Compare the nets
    new_nets = sorted(set(eco_nets) - set(base_nets))
    gone_nets = sorted(set(base_nets) - set(eco_nets))
    pins_changed = []
    router_moved = []
    for name in sorted(set(base_nets) & set(eco_nets)):
        base_pins, base_routing = base_nets[name]
        eco_pins, eco_routing = eco_nets[name]
        if base_pins != eco_pins:
            pins_changed.append(name)
        elif base_routing != eco_routing:
            router_moved.append(name)
    lines.append("nets added: %d (%s)" % (len(new_nets), ", ".join(new_nets)))
    lines.append("nets removed: %d (%s)" % (len(gone_nets), ", ".join(gone_nets)))
    lines.append("nets with changed pins, routed again: %d (%s)" % (len(pins_changed), ", ".join(pins_changed)))
    lines.append("nets rerouted without a change of pins: %d" % len(router_moved))
    used = set()
    for name in router_moved:
        key = allowed_key(name, base_nets[name][0], allowed)
        lines.append("  %s: %s" % (name, allowed[key] if key else "NOT LISTED"))
        if key is None:
            failures.append("net %s moved and is not listed" % name)
        else:
            used.add(key)
    covered = set()
    same = 0
    for name in sorted(set(base_nets) & set(eco_nets)):
        key = allowed_key(name, base_nets[name][0], allowed)
        if key:
            covered.add(key)
        if key and name not in router_moved and name not in pins_changed:
            same += 1
    lines.append("listed nets whose new route equals the base's: %d" % same)
    for key in sorted(set(allowed) - covered):
        failures.append("listed %s matches no net of the base" % key)
    counts = {}
    for name in router_moved:
        key = allowed_key(name, base_nets[name][0], allowed)
        if key:
            counts[key if key.startswith("pin:") else "named entries"] = counts.get(
                key if key.startswith("pin:") else "named entries", 0) + 1
    lines.append("nets rerouted by the allowed lists: %s" % ", ".join(
        "%s %d" % (key, count) for key, count in sorted(counts.items())))
    lines.append("nets rerouted in all: %d" % (len(new_nets) + len(pins_changed) + len(router_moved)))

    verdict = "FAIL, " + "; ".join(failures) if failures else "PASS"
    lines.append("compare_routes: %s" % verdict)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
