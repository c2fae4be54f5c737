#!/usr/bin/env python3
"""Sites of new spare clusters for the checkers and the output stage of the top."""
import argparse
import collections
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_reach  # noqa: E402


def fail(message):
    print(f"FAIL spare sites: {message}")
    sys.exit(1)


def read_dump(path):
    rows, cells = [], {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "row" and len(fields) == 5:
                rows.append(tuple(float(value) for value in fields[1:]))
            elif fields[0] == "inst" and len(fields) == 6:
                name, master, kind, box, pins = fields[1:]
                x0, y0, x1, y1 = (float(value) for value in box.split())
                connections = []
                for item in pins.split():
                    match = re.fullmatch(r"(\S+)=(\S+)=([io])", item)
                    if not match:
                        fail(f"{path}:{number}: pin {item} cannot be read")
                    connections.append(match.groups())
                cells[name] = dict(master=master, kind=kind, box=(x0, y0, x1, y1),
                                   x=(x0 + x1) / 2, y=(y0 + y1) / 2, pins=connections)
            else:
                fail(f"{path}:{number}: line cannot be read")
    if not rows or not cells:
        fail(f"{path} holds no rows or no cells")
    return rows, cells


def reach_cells(cells):
    """The cells in the form of scripts/spare_reach.py, whose attribution and
    held modules this script shares, so that the sites cover what the reach
    check holds."""
    converted = {}
    for name, cell in cells.items():
        kind = cell["kind"] if cell["kind"] in ("cell", "block") else "physical"
        converted[name.replace("\\", "")] = {
            "master": cell["master"].replace("sky130_fd_sc_hd__", ""), "kind": kind,
            "centre": (cell["x"], cell["y"]),
            "outputs": {pin: net for pin, net, direction in cell["pins"] if direction == "o"},
            "inputs": {pin: net for pin, net, direction in cell["pins"] if direction != "o"}}
    return converted


def held_cells(cells):
    """Registers and gates of the modules whose reach the check holds."""
    converted = reach_cells(cells)
    spares = {name for name in converted if name.startswith("spare_")}
    modules = spare_reach.attribute(converted, spares)
    held = []
    for name, owner in modules.items():
        cell = converted[name]
        kind = "reg" if spare_reach.is_register(cell) else ("gate" if spare_reach.is_synthesized(name) else "buf")
        if spare_reach.group_of(name, owner) in spare_reach.HELD_MODULES and kind in ("reg", "gate"):
            held.append(cell["centre"])
    return held, [converted[name]["centre"] for name in spares]


def free_map(rows, cells, halo):
    """Free length of each row, in bins of 5 um along x."""
    occupied = collections.defaultdict(list)
    for cell in cells.values():
        if cell["kind"] == "filler":
            continue
        x0, y0, x1, y1 = cell["box"]
        if cell["kind"] == "block":
            x0, y0, x1, y1 = x0 - halo, y0 - halo, x1 + halo, y1 + halo
        occupied[(y0, y1)].append((x0, x1))
    spans = []
    for rx0, ry0, rx1, ry1 in rows:
        taken = []
        for (y0, y1), boxes in occupied.items():
            if y0 < ry1 and y1 > ry0:
                taken.extend(boxes)
        taken.sort()
        cursor = rx0
        for x0, x1 in taken:
            if x1 <= cursor or x0 >= rx1:
                continue
            if x0 > cursor:
                spans.append((cursor, x0, (ry0 + ry1) / 2))
            cursor = max(cursor, x1)
        if cursor < rx1:
            spans.append((cursor, rx1, (ry0 + ry1) / 2))
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--site-reach", type=float, required=True)
    parser.add_argument("--cluster-area", type=float, required=True)
    parser.add_argument("--halo", type=float, default=5.0)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows, cells = read_dump(arguments.dump)
    sys.setrecursionlimit(100000)
    targets, spare_centres = held_cells(cells)
    if not targets:
        fail("no checker or output-stage cell found")
    if not spare_centres:
        fail("no spare cell found")
    spares = numpy.array(spare_centres)
    points = numpy.array(targets)
    nearest = numpy.min(numpy.abs(points[:, None, 0] - spares[None, :, 0])
                        + numpy.abs(points[:, None, 1] - spares[None, :, 1]), axis=1)
    far = points[nearest > arguments.reach]

    # CANDIDATE SITES
    # A site needs free rows around it for one and a half times the cluster's
    # area within 35 um across and two rows up and down.
    spans = free_map(rows, cells, arguments.halo)
    step = 10.0
    x0, y0 = far.min(axis=0) - arguments.site_reach
    x1, y1 = far.max(axis=0) + arguments.site_reach
    xs = numpy.arange(numpy.floor(x0 / step) * step, x1 + step, step)
    ys = numpy.arange(numpy.floor(y0 / step) * step, y1 + step, step)
    by_row = collections.defaultdict(list)
    for a, b, row_y in spans:
        by_row[row_y].append((a, b))
    row_ys = numpy.array(sorted(by_row))
    row_spans = {row_y: numpy.array(by_row[row_y]) for row_y in row_ys}
    candidates = []
    for y in ys:
        near_rows = [row_spans[row_y] for row_y in row_ys[numpy.abs(row_ys - y) <= 6.0]]
        for x in xs:
            free = 0.0
            for row in near_rows:
                free += numpy.clip(numpy.minimum(row[:, 1], x + 35) - numpy.maximum(row[:, 0], x - 35), 0, None).sum() * 2.72
            if free >= 1.5 * arguments.cluster_area:
                candidates.append((x, y))
    if not candidates:
        fail("no free spot for a cluster")
    candidates = numpy.array(candidates)

    # GREEDY COVER
    # A cell that no site reaches within the site reach is covered within the
    # full reach, with a note.
    distance = (numpy.abs(far[:, None, 0] - candidates[None, :, 0])
                + numpy.abs(far[:, None, 1] - candidates[None, :, 1]))
    left = numpy.ones(len(far), dtype=bool)
    sites = []
    for reach in (arguments.site_reach, arguments.reach - 5.0):
        covers = distance <= reach
        while (left & covers.any(axis=1)).any():
            counts = covers[left].sum(axis=0)
            best = int(numpy.argmax(counts))
            sites.append(candidates[best])
            left &= ~covers[:, best]
        if reach != arguments.site_reach and left.any():
            stranded = far[left][0]
            fail(f"{int(left.sum())} cells cannot be covered, first at {stranded[0]:.1f} {stranded[1]:.1f}")
        if not left.any():
            break
        print(f"spare sites: {int(left.sum())} cells beyond {reach:g} um of every free spot, covered within {arguments.reach - 5.0:g} um")

    with open(arguments.out, "w") as out:
        out.write(f"# Generated by scripts/spare_sites.py from {arguments.dump}.\n")
        out.write(f"# {len(targets)} checker and output-stage cells, {len(far)} beyond {arguments.reach:g} um "
                  f"of a spare, covered by {len(sites)} sites within {arguments.site_reach:g} um.\n")
        for index, (x, y) in enumerate(sites):
            out.write(f"{arguments.prefix}{index:02d} {x:.1f} {y:.1f}\n")
    print(f"spare sites: {len(targets)} cells, {len(far)} beyond {arguments.reach:g} um, {len(sites)} sites")


if __name__ == "__main__":
    main()
