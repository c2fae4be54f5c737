#!/usr/bin/env python3
"""Boxes of the cells that an ECO added, removed or moved, from the start and final DEF.

With --pins, also the li1 boxes of the pins that start cells have on the
nets whose connections the ECO changed (new nets, or nets that gained or
lost a pin) and on the nets whose wires the router redrew: the router lands
its li1 to met1 contacts on those pins.
"""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: .*?)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")


def fail(message):
    print(f"FAIL eco sites: {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path} ({error.strerror})")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail("no cell size in the LEF files")
    return sizes


def read_pins(paths):
    """li1 bounding box of each pin of each macro, in the macro's own frame."""
    pins = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
                boxes = []
                layer = None
                for line in pin_body.splitlines():
                    found = re.match(r"\s*LAYER (\S+)", line)
                    if found:
                        layer = found.group(1)
                    found = re.match(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
                    if found and layer == "li1":
                        boxes.append(tuple(float(value) for value in found.groups()))
                if boxes:
                    pins[(name, pin)] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                         max(b[2] for b in boxes), max(b[3] for b in boxes))
    return pins


def read_connections(path):
    """Each net's set of (instance, pin), from the DEF's NETS section."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    nets = {}
    wiring = {}
    inside = False
    name = None
    header = True
    for line in lines:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            nets[name] = set()
            wiring[name] = []
            header = True
            text = text[2 + len(name):]
        if name is None:
            continue
        wiring[name].append(text)
        if not header:
            continue
        part = text.split(" + ")[0].split(";")[0]
        if text.startswith("+"):
            part = ""
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", part):
            if instance != "PIN":
                nets[name].add((instance, pin))
        if " + " in text or text.startswith("+") or ";" in text:
            header = False
    if not nets:
        fail(f"{path} holds no nets")
    return nets, {name: hash("\n".join(lines)) for name, lines in wiring.items()}


def place(box, x, y, orient, width, height):
    x0, y0, x1, y1 = box
    if orient == "N":
        return x + x0, y + y0, x + x1, y + y1
    if orient == "FS":
        return x + x0, y + height - y1, x + x1, y + height - y0
    if orient == "S":
        return x + width - x1, y + height - y1, x + width - x0, y + height - y0
    if orient == "FN":
        return x + width - x1, y + y0, x + width - x0, y + y1
    fail(f"orientation {orient} is not read")


def read_components(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    units = None
    components = {}
    inside = False
    for line in lines:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside and line.strip().startswith("- "):
            match = COMPONENT.match(line)
            if not match:
                fail(f"{path}: cannot read component line '{line.strip()[:80]}'")
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)
    if not components or units is None:
        fail(f"{path} holds no components or no units")
    return units, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pins", help="file for the li1 boxes of start cells' pins on changed nets")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    units, start = read_components(arguments.start_def)
    final_units, final = read_components(arguments.final_def)
    if units != final_units:
        fail("the two DEF files have different units")

    rows = []
    counts = {"added": 0, "removed": 0, "moved": 0}
    for kind, names, source in (("added", final.keys() - start.keys(), final),
                                ("removed", start.keys() - final.keys(), start),
                                ("moved", {name for name in start.keys() & final.keys() if start[name] != final[name]}, final)):
        for name in sorted(names):
            master, x, y, _ = source[name]
            if master not in sizes:
                fail(f"no size for {master} of {name}")
            width, height = sizes[master]
            x0, y0 = x / units, y / units
            rows.append(f"{name} {x0:.3f} {y0:.3f} {x0 + width:.3f} {y0 + height:.3f}")
            counts[kind] += 1
            if kind == "moved":
                master, x, y, _ = start[name]
                width, height = sizes[master]
                x0, y0 = x / units, y / units
                rows.append(f"{name}@start {x0:.3f} {y0:.3f} {x0 + width:.3f} {y0 + height:.3f}")

    with open(arguments.out, "w") as out:
        out.write(f"# Generated by scripts/eco_sites.py from {arguments.start_def} and {arguments.final_def}.\n")
        out.write(f"# {counts['added']} cells added, {counts['removed']} removed, {counts['moved']} moved or resized "
                  "(both places given); name x0 y0 x1 y1 in um.\n")
        out.write("\n".join(rows) + "\n")
    print(f"eco sites: {counts['added']} added, {counts['removed']} removed, {counts['moved']} moved or resized")

    if arguments.pins:
        pins = read_pins(arguments.lef)
        old_nets, old_wiring = read_connections(arguments.start_def)
        new_nets, new_wiring = read_connections(arguments.final_def)
        changed = sorted(name for name in new_nets if old_nets.get(name) != new_nets[name])
        rerouted = sorted(name for name in new_nets if name in old_nets and old_nets[name] == new_nets[name]
                          and old_wiring[name] != new_wiring[name])
        boxes = []
        for name in changed + rerouted:
            for instance, pin in sorted(new_nets[name]):
                if instance not in start or instance not in final:
                    continue
                master, x, y, orient = final[instance]
                if master not in sizes:
                    continue  # a macro: its pins are not on li1, and its GDS is compared whole
                if (master, pin) not in pins:
                    fail(f"no li1 shape for pin {pin} of {master} ({instance})")
                width, height = sizes[master]
                x0, y0, x1, y1 = place(pins[(master, pin)], x / units, y / units, orient, width, height)
                boxes.append(f"{instance}/{pin} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}")
        with open(arguments.pins, "w") as out:
            out.write(f"# Generated by scripts/eco_sites.py from {arguments.start_def} and {arguments.final_def}.\n")
            out.write(f"# li1 boxes of the {len(boxes)} pins of start cells on the {len(changed)} nets whose "
                      f"connections changed and the {len(rerouted)} others whose wires changed; "
                      "name x0 y0 x1 y1 in um.\n")
            out.write("\n".join(boxes) + "\n")
        print(f"eco pins: {len(boxes)} pins of start cells on {len(changed)} nets with changed connections "
              f"and {len(rerouted)} rerouted nets")


if __name__ == "__main__":
    main()
