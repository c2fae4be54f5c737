#!/usr/bin/env python3
import argparse
import contextlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers from the wells up to li1, by the name before the dot in the layer properties
# Pin and label shapes make no mask, and those of a cell's rails stand 0.1 um
# past its outline, so they are reported with the other layers.
BASE_LAYERS = {
    "dnwell", "nwell", "pwell", "pwelliso", "diff", "tap", "fom", "poly", "licon1", "li1",
    "nsdm", "psdm", "npc", "nsm", "hvi", "hvtp", "hvtr", "lvtn", "hvntm", "ldntm", "tunm", "rpm", "urpm",
    "cfom", "cp1m", "cnwm", "cdnm", "cnsdm", "cpsdm", "cnpc", "clicm1", "cli1m", "chvtpm", "chvtrm",
    "clvtnm", "chvntm", "cldntm", "ctunm", "crpm", "cnsm", "conom", "cntm", "cncm",
}
NO_MASK_PURPOSES = {"pin", "label"}
# Layers on which a difference may also lie on a pin of a changed net (--pins).
PIN_LAYERS = {"li1.drawing"}
EVENT_LIMIT = 20000  # differences beyond which the flat tiled XOR is quicker
MAX_THREADS = 4


class Failure(Exception):
    pass


def default_lyp():
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(pdk_root, "sky130A", "libs.tech", "klayout", "tech", "sky130A.lyp")


def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer properties {path} ({error})")
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").split(" - ")[0].strip()
        match = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise Failure(f"no layer names in {path}")
    return names


def read_allowed(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the allowed boxes {path} ({error.strerror})")
    boxes = []
    number = r"(-?\d+(?:\.\d*)?)"
    for line_number, line in enumerate(lines, 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        match = re.fullmatch(rf"(\S+)\s+{number}\s+{number}\s+{number}\s+{number}", text)
        if not match:
            raise Failure(f"{path}:{line_number}: expected 'name x0 y0 x1 y1' in um, found '{line.strip()}'")
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        if x1 <= x0 or y1 <= y0:
            raise Failure(f"{path}:{line_number}: box {match.group(1)} is empty or inverted")
        boxes.append((match.group(1), db.DBox(x0, y0, x1, y1)))
    if not boxes:
        raise Failure(f"{path} holds no box")
    return boxes


# LAYOUTS

class Side:
    def __init__(self, path, top_name):
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except Exception as error:
            raise Failure(f"cannot read {path} ({str(error).strip()})")

        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                raise Failure(f"{path} has no cell {top_name}")
        else:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                raise Failure(f"{path} has {len(tops)} top cells, name one with --top")
            self.top = tops[0]

        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

    def flat(self, key, area):
        if key not in self.layers:
            return db.Region()
        if area is None:
            return db.Region(db.RecursiveShapeIterator(self.layout, self.top, self.layers[key]))
        iterator = db.RecursiveShapeIterator(self.layout, self.top, self.layers[key], area, False)
        return db.Region(iterator) & area


# HIERARCHICAL COMPARISON
# KLayout's LayoutDiff matches cells by name and lists the shapes and
# placements found in one layout only. Every flat difference lies inside
# those shapes, the placements' extents, or a changed cell's differences at
# each of its placements, so the flat XOR is taken inside that area alone.

class Differences:
    def __init__(self, old, new):
        self.old = old
        self.new = new
        self.local = {}
        self.texts = {}
        self.whole_layers = set()
        self.cell = None
        self.key = None
        self.events = 0
        self.errors = []

    # KLayout turns an exception in an event handler into a warning and goes
    # on, which would drop a difference, so every handler records its errors.
    @contextlib.contextmanager
    def guard(self):
        try:
            yield
        except Exception as error:
            self.errors.append(repr(error))

    def counted(self):
        self.events += 1
        return self.events <= EVENT_LIMIT

    def begin_cell(self, old_cell, new_cell):
        with self.guard():
            self.cell = (old_cell or new_cell).name

    def begin_layer(self, info, old_index, new_index):
        with self.guard():
            self.key = (info.layer, info.datatype)

    def add(self, key, region):
        self.local.setdefault(self.cell, {}).setdefault(key, db.Region()).insert(region)

    def polygon(self, polygon, property_id):
        with self.guard():
            if self.counted():
                self.add(self.key, db.Region(polygon))

    def text(self, text, property_id):
        with self.guard():
            self.texts[self.key] = self.texts.get(self.key, 0) + 1

    def edge(self, edge, property_id):
        with self.guard():
            if self.counted():
                self.add(self.key, db.Region(edge.bbox().enlarged(1, 1)))

    def instance(self, side):
        def record(array, property_id):
            with self.guard():
                if self.counted():
                    for key, index in side.layers.items():
                        box = array.bbox_per_layer(side.layout, index)
                        if not box.empty():
                            self.add(key, db.Region(box))
        return record

    def layer_alone(self, info):
        with self.guard():
            self.whole_layers.add((info.layer, info.datatype))

    def run(self):
        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_polygon_in_a_only = self.polygon
        diff.on_polygon_in_b_only = self.polygon
        diff.on_text_in_a_only = self.text
        diff.on_text_in_b_only = self.text
        diff.on_edge_in_a_only = self.edge
        diff.on_edge_in_b_only = self.edge
        diff.on_instance_in_a_only = self.instance(self.old)
        diff.on_instance_in_b_only = self.instance(self.new)
        diff.on_layer_in_a_only = self.layer_alone
        diff.on_layer_in_b_only = self.layer_alone
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
                 | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties | db.LayoutDiff.IgnoreDuplicates)
        return diff.compare(self.old.top, self.new.top, flags)

    def areas(self):
        found = {}
        placed = 0
        for name, regions in self.local.items():
            placements = {}
            for side in (self.old, self.new):
                cell = side.layout.cell(name)
                if cell is None:
                    continue
                if cell.cell_index() == side.top.cell_index():
                    placements[str(db.ICplxTrans())] = db.ICplxTrans()
                    continue
                iterator = db.RecursiveInstanceIterator(side.layout, side.top)
                iterator.targets = [cell.cell_index()]
                for element in iterator.each():
                    trans = element.trans() * element.inst_trans()
                    placements[str(trans)] = trans
            placed += len(placements)
            for trans in placements.values():
                for key, region in regions.items():
                    found.setdefault(key, db.Region()).insert(region.transformed(trans))
        for region in found.values():
            region.merge()
        return found, placed


def compare_hierarchical(old, new, keys, threads, tile_um):
    if old.top.name != new.top.name:
        raise Failure(f"top cells differ ({old.top.name} and {new.top.name})")
    differences = Differences(old, new)
    identical = differences.run()
    if differences.errors:
        raise Failure(f"the hierarchical comparison broke ({differences.errors[0]})")
    if identical:
        return {}, differences.texts, "hierarchical, LayoutDiff found the layouts identical"
    if differences.events > EVENT_LIMIT:
        results, _, mode = compare_flat(old, new, keys, threads, tile_um)
        return results, differences.texts, f"{mode}, as LayoutDiff found {differences.events} differences"

    areas, placed = differences.areas()
    results = {}
    for key in keys:
        if key in differences.whole_layers:
            difference = old.flat(key, None) ^ new.flat(key, None)
        elif key in areas:
            difference = old.flat(key, areas[key]) ^ new.flat(key, areas[key])
        else:
            continue
        # XOR leaves shapes unmerged where the other side has none, so merge before counting polygons.
        difference.merge()
        if not difference.is_empty():
            results[key] = difference
    mode = (f"hierarchical, {differences.events} differences in {len(differences.local)} cells "
            f"at {placed} placements, {len(differences.whole_layers)} layers in one layout only")
    return results, differences.texts, mode


# FLAT COMPARISON

def compare_flat(old, new, keys, threads, tile_um):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.dbu = old.layout.dbu
    outputs = {}
    script = []
    empty = db.Layout()
    empty.dbu = old.layout.dbu
    empty_top = empty.create_cell("EMPTY")
    empty_layer = empty.layer(0, 0)
    for number, key in enumerate(sorted(keys)):
        for name, side in (("a", old), ("b", new)):
            if key in side.layers:
                processor.input(f"{name}{number}", side.layout, side.top.cell_index(), side.layers[key])
            else:
                processor.input(f"{name}{number}", empty, empty_top.cell_index(), empty_layer)
        outputs[key] = db.Region()
        processor.output(f"o{number}", outputs[key])
        script.append(f"_output(o{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("XOR")
    results = {}
    for key, region in outputs.items():
        region.merge()
        if not region.is_empty():
            results[key] = region
    return results, {}, f"flat, tiles of {tile_um:g} um, {threads} threads"


# REPORT

def box_text(box):
    return f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files of one top cell, layer by layer.")
    parser.add_argument("old", help="reference GDS")
    parser.add_argument("new", help="changed GDS")
    parser.add_argument("--top", help="top cell, by default the only top cell of each file")
    parser.add_argument("--allowed", help="file of 'name x0 y0 x1 y1' lines (um); base-layer differences "
                        "must lie inside these boxes, and without the file none is allowed")
    parser.add_argument("--report", help="report file, written as well as printed")
    parser.add_argument("--lyp", default=default_lyp(), help="KLayout layer properties that name the layers")
    parser.add_argument("--flat", action="store_true", help="flat tiled XOR of the whole layout")
    parser.add_argument("--threads", type=int, default=MAX_THREADS, help="threads of the flat XOR")
    parser.add_argument("--tile", type=float, default=250.0, help="tile size of the flat XOR in um")
    parser.add_argument("--boxes", type=int, default=20, help="bounding boxes listed per base layer")
    parser.add_argument("--pins", help="file of 'name x0 y0 x1 y1' lines (um): li1 boxes of pins on changed "
                        "nets, where li1 drawing may differ as well (the router's contacts land there)")
    parser.add_argument("--pin-margin", type=float, default=0.1, help="um by which each pin box grows")
    args = parser.parse_args()

    start = time.time()
    lines = []
    try:
        if not 1 <= args.threads <= MAX_THREADS:
            raise Failure(f"--threads must be 1 to {MAX_THREADS}")
        names = read_layer_names(args.lyp)
        allowed = read_allowed(args.allowed) if args.allowed else []
        pins = read_allowed(args.pins) if args.pins else []
        for path in (args.old, args.new):
            if not os.path.isfile(path) or not os.access(path, os.R_OK):
                raise Failure(f"cannot read {path}")
        old = Side(args.old, args.top)
        new = Side(args.new, args.top)
        if abs(old.layout.dbu - new.layout.dbu) > 1e-12:
            raise Failure(f"database units differ ({old.layout.dbu} and {new.layout.dbu} um)")
        loaded = time.time() - start

        keys = set(old.layers) | set(new.layers)
        unnamed = sorted(key for key in keys if key not in names)
        if unnamed:
            raise Failure("layers without a name in the layer properties: "
                          + ", ".join(f"{key[0]}/{key[1]}" for key in unnamed))
        if args.flat:
            results, texts, mode = compare_flat(old, new, keys, args.threads, args.tile)
            mode += ", texts not compared"
        else:
            results, texts, mode = compare_hierarchical(old, new, keys, args.threads, args.tile)
    except Failure as error:
        print(f"ERROR: {error}")
        return 2
    elapsed = time.time() - start
    dbu = old.layout.dbu

    allowed_region = db.Region()
    for _, box in allowed:
        allowed_region.insert(box.to_itype(dbu))
    allowed_region.merge()
    pin_region = db.Region()
    for _, box in pins:
        pin_region.insert(box.enlarged(args.pin_margin, args.pin_margin).to_itype(dbu))
    pin_region.merge()
    at_pins = {}

    def label(key):
        return f"{names[key]} {key[0]}/{key[1]}"

    def is_base(key):
        layer, _, purpose = names[key].partition(".")
        return layer in BASE_LAYERS and purpose not in NO_MASK_PURPOSES

    def um2(region):
        return f"{region.area() * dbu * dbu:.4f}"

    def where(polygon):
        box = polygon.bbox().to_dtype(dbu)
        touched = [name for name, allowed_box in allowed if allowed_box.overlaps(box)]
        if (db.Region(polygon) - allowed_region).is_empty():
            return f"inside {'+'.join(touched)}"
        return "OUTSIDE" + (f" (touches {'+'.join(touched)})" if touched else "")

    # SUMMARY
    lines += [f"Mask comparison of {old.top.name}", ""]
    lines += [f"old: {os.path.abspath(args.old)} ({os.path.getsize(args.old)} bytes)",
              f"new: {os.path.abspath(args.new)} ({os.path.getsize(args.new)} bytes)",
              f"allowed boxes: {f'{args.allowed} ({len(allowed)} boxes)' if allowed else 'none'}",
              f"comparison: {mode}, {len(keys)} layers",
              f"run time: {elapsed:.1f} s ({loaded:.1f} s reading)", ""]

    # LAYERS
    outside = {}
    rows = []
    for key in sorted(set(results) | set(texts)):
        difference = results.get(key, db.Region())
        group = "base" if is_base(key) else "other"
        outside_area = "-"
        if group == "base":
            rest = (difference - allowed_region).merged()
            if names[key] in PIN_LAYERS and not rest.is_empty():
                landed = (rest & pin_region).merged()
                if not landed.is_empty():
                    at_pins[key] = landed
                rest = (rest - pin_region).merged()
            if not rest.is_empty():
                outside[key] = rest
            outside_area = um2(rest)
        rows.append([names[key], f"{key[0]}/{key[1]}", group, um2(difference), difference.count(),
                     outside_area, texts.get(key, 0)])
    lines += ["Layers that differ", ""]
    if rows:
        lines += table(["layer", "gds", "group", "xor um2", "polygons", "outside um2", "texts"], rows)
        lines += ["", "Texts are labels and make no mask; a text difference never fails the comparison."]
    else:
        lines.append("none")
    lines.append("")

    # BASE LAYERS
    base = [key for key in sorted(results) if is_base(key)]
    if base:
        lines += ["Base-layer differences, bounding boxes in um", ""]
    for key in base:
        polygons = sorted(results[key].each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom))
        lines.append(f"{label(key)}: {um2(results[key])} um2, polygons {len(polygons)}, "
                     f"extent {box_text(results[key].bbox().to_dtype(dbu))}")
        for polygon in polygons[:args.boxes]:
            lines.append(f"  {box_text(polygon.bbox().to_dtype(dbu))}  {where(polygon)}")
        if len(polygons) > args.boxes:
            lines.append(f"  and {len(polygons) - args.boxes} more")
        lines.append("")

    # AT PINS OF CHANGED NETS
    if pins:
        lines += [f"Differences outside the allowed boxes on pins of changed nets ({len(pins)} pin boxes, "
                  f"grown by {args.pin_margin} um), in um", ""]
        for key in sorted(at_pins):
            polygons = list(at_pins[key].each())
            landed = sorted({name for name, box in pins for polygon in polygons
                             if box.enlarged(args.pin_margin, args.pin_margin).overlaps(polygon.bbox().to_dtype(dbu))})
            lines.append(f"{label(key)}: {um2(at_pins[key])} um2 in {len(polygons)} polygons on {len(landed)} pins, "
                         f"extent {box_text(at_pins[key].bbox().to_dtype(dbu))}")
            for name in landed[:args.boxes]:
                lines.append(f"  {name}")
            if len(landed) > args.boxes:
                lines.append(f"  and {len(landed) - args.boxes} more")
        if not at_pins:
            lines.append("none")
        lines.append("")

    # VERDICT
    others = len(results) - len(base)
    if outside:
        lines += ["Base-layer differences outside the allowed boxes, in um", ""]
        for key, rest in outside.items():
            boxes = [box_text(polygon.bbox().to_dtype(dbu)) for polygon in list(rest.each())[:5]]
            lines.append(f"{label(key)}: {um2(rest)} um2 at {', '.join(boxes)}{' ...' if rest.count() > 5 else ''}")
        lines.append("")
        verdict = (f"FAIL masks: base layers differ outside the allowed boxes on "
                   f"{', '.join(label(key) for key in outside)}")
    elif base:
        verdict = (f"PASS masks: base layers differ inside the allowed boxes only"
                   f"{', li1 also on pins of changed nets' if at_pins else ''} (layers: base {len(base)}, other {others})")
    else:
        verdict = f"PASS masks: no base layer differs (other layers that differ: {others})"
    lines.append(verdict)

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        try:
            with open(args.report, "w") as report:
                report.write(text)
        except OSError as error:
            print(f"ERROR: cannot write {args.report} ({error.strerror})")
            return 2
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
