#!/usr/bin/env python3
import argparse
import collections
import re
import sys

LIMITS = (100.0, 200.0, 300.0)
CLOCK_PINS = {"CLK", "clk", "clk0", "clk1", "aclk"}
CLOCK_PREFIXES = ("clkbuf", "clkload", "clock_", "clk_")
PORT_PREFIXES = ("input", "output", "scan_in", "scan_out")
HELD_MODULES = [f"g_checker[{index}]" for index in range(4)] + ["u_output"]
HELD_LIMIT = 100.0


class Failure(Exception):
    pass


def read_cells(path):
    cells = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path} ({error.strerror})")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[2] not in ("cell", "block", "physical"):
            raise Failure(f"{path}:{number}: cannot parse '{line[:80]}'")
        name, master, kind, x, y, pins = fields
        outputs, inputs = {}, {}
        for pin in pins.split():
            match = re.fullmatch(r"([^<>]+)([<>])(.+)", pin)
            if not match:
                raise Failure(f"{path}:{number}: cannot parse pin '{pin}'")
            (outputs if match.group(2) == ">" else inputs)[match.group(1)] = match.group(3)
        try:
            centre = (float(x), float(y))
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse the centre '{x} {y}'")
        cells[name.replace("\\", "")] = {
            "master": master.replace("sky130_fd_sc_hd__", ""), "kind": kind, "centre": centre,
            "outputs": outputs, "inputs": inputs}
    if not cells:
        raise Failure(f"{path} holds no cell")
    return cells


def is_register(cell):
    return "CLK" in cell["inputs"] and ("df" in cell["master"] or cell["master"].startswith("dl"))


def is_clock_gate(cell):
    return cell["master"] == "sdlclkp_1"


def is_synthesized(name):
    return bool(re.fullmatch(r"_\d+_", name)) or "." in name


# MODULE OF EACH CELL
# Registers keep their module's prefix in the flat netlist, gates do not: a
# gate counts under the module whose registers its outputs reach first, and
# under the most frequent one where they reach several.

def attribute(cells, spares):
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell["kind"] == "physical":
            continue
        for pin, net in cell["inputs"].items():
            loads[net].append((name, pin))

    clock_cells = set()
    changed = True
    while changed:
        changed = False
        for name, cell in cells.items():
            if name in clock_cells or cell["kind"] != "cell" or is_register(cell) or name in spares:
                continue
            sinks = [sink for net in cell["outputs"].values() for sink in loads.get(net, [])]
            if sinks and all(pin in CLOCK_PINS or sink in clock_cells
                             or (is_clock_gate(cells[sink]) and pin == "CLK") for sink, pin in sinks):
                clock_cells.add(name)
                changed = True

    reached = {}

    def forward(net, seen):
        if net in reached:
            return reached[net]
        if net in seen:
            return collections.Counter()
        seen.add(net)
        found = collections.Counter()
        for sink, _ in loads.get(net, []):
            cell = cells[sink]
            if sink in spares:
                continue
            if is_register(cell) or is_clock_gate(cell) or cell["kind"] == "block":
                found[sink.split(".")[0]] += 1
            elif cell["kind"] == "cell":
                for out in cell["outputs"].values():
                    found.update(forward(out, seen))
        reached[net] = found
        return found

    modules = {}
    for name, cell in cells.items():
        if cell["kind"] != "cell" or name in spares or name in clock_cells:
            continue
        if cell["master"].startswith("conb") or name.startswith(CLOCK_PREFIXES):
            continue
        if is_register(cell) or is_clock_gate(cell) or "." in name:
            modules[name] = name.split(".")[0]
            continue
        counts = collections.Counter()
        for net in cell["outputs"].values():
            counts.update(forward(net, set()))
        modules[name] = counts.most_common(1)[0][0] if counts else "(ports)"
    return modules


def group_of(name, module):
    if name.startswith(PORT_PREFIXES) and not is_synthesized(name):
        return "(port buffers)"
    if module.startswith("u_sector"):
        return "to partitions"
    return module


# TABLE

def table_rows(counts):
    merged = collections.defaultdict(collections.Counter)
    farthest = collections.defaultdict(float)
    for module, row in counts.items():
        if module.startswith("g_checker"):
            label = "``g_checker[0]`` to ``[3]``"
        elif module.startswith(("u_reset_", "u_sync_")):
            label = "``u_reset_*``, ``u_sync_*``"
        elif module.startswith("u_"):
            label = f"``{module}``"
        else:
            continue
        merged[label].update(row)
        farthest[label] = max(farthest[label], row["reg_max"], row["gate_max"])

    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Module", "     - Registers", "     - Beyond 100 / 200 / 300 um",
             "     - Gates", "     - Beyond 100 / 200 / 300 um"]
    for label in sorted(merged, key=lambda label: -farthest[label]):
        row = merged[label]
        lines.append(f"   * - {label}")
        for kind in ("reg", "gate"):
            beyond = " / ".join(f"{row[f'{kind}>{limit:g}']:,}" for limit in LIMITS)
            lines += [f"     - {row[kind]:,}", f"     - {beyond}"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Registers and gates of the top with no spare cell near them.")
    parser.add_argument("cells", help="cell list written by spare_reach.tcl")
    parser.add_argument("table", help="list-table of the modules, reStructuredText")
    parser.add_argument("--far", help="every counted cell with its distance, farthest first")
    args = parser.parse_args()

    # The walk from a gate to the registers it reaches recurses once a cell.
    sys.setrecursionlimit(100000)
    try:
        cells = read_cells(args.cells)
        spares = {name for name in cells if name.startswith("spare_")}
        if not spares:
            raise Failure(f"{args.cells} holds no spare cell")
        modules = attribute(cells, spares)
    except Failure as error:
        print(f"FAIL reach: {error}")
        return 1
    spare_centres = [cells[name]["centre"] for name in spares]

    # DISTANCES
    counts = collections.defaultdict(collections.Counter)
    listing = []
    for name, module in modules.items():
        cell = cells[name]
        x, y = cell["centre"]
        distance = min(abs(x - sx) + abs(y - sy) for sx, sy in spare_centres)
        kind = "reg" if is_register(cell) else ("gate" if is_synthesized(name) else "buf")
        group = group_of(name, module)
        row = counts[group]
        row[kind] += 1
        for limit in LIMITS:
            if distance > limit:
                row[f"{kind}>{limit:g}"] += 1
        row[f"{kind}_max"] = max(row[f"{kind}_max"], distance)
        listing.append((distance, group, kind, name, cell))

    with open(args.table, "w") as handle:
        handle.write("\n".join(table_rows(counts)) + "\n")
    if args.far:
        with open(args.far, "w") as handle:
            for distance, group, kind, name, cell in sorted(listing, key=lambda item: (-item[0], item[3])):
                handle.write(f"{group}\t{kind}\t{name}\t{cell['master']}\t"
                             f"{cell['centre'][0]:.2f}\t{cell['centre'][1]:.2f}\t{distance:.1f}\n")

    # SUMMARY
    print(f"{'module':16}" + " |".join(f" {title:>5} {'>100':>5} {'>200':>5} {'>300':>5} {'max':>6}"
                                       for title in ("regs", "gates", "bufs")))
    for group in sorted(counts, key=lambda group: (-counts[group]["reg"] - counts[group]["gate"], group)):
        row = counts[group]
        print(f"{group:16}" + " |".join(
            f" {row[kind]:5} {row[f'{kind}>100']:5} {row[f'{kind}>200']:5} {row[f'{kind}>300']:5} {row[f'{kind}_max']:6.1f}"
            for kind in ("reg", "gate", "buf")))
    print(f"spare cells {len(spares)}, cells counted {len(modules)}, table {args.table}")

    # CHECK
    failures = 0
    for module in HELD_MODULES:
        held = [item for item in listing if item[1] == module and item[2] in ("reg", "gate")]
        if not held:
            print(f"FAIL reach {module}: no register or gate found")
            failures += 1
            continue
        far = [item for item in held if item[0] > HELD_LIMIT]
        worst = max(held, key=lambda item: item[0])
        shares = [f"{sum(1 for item in far if item[2] == kind)} of {sum(1 for item in held if item[2] == kind)} {title}"
                  for kind, title in (("reg", "registers"), ("gate", "gates"))]
        detail = (f"{' and '.join(shares)} beyond {HELD_LIMIT:g} um of a spare, "
                  f"farthest {worst[3]} ({worst[4]['master']}) at {worst[0]:.1f} um")
        if far:
            print(f"FAIL reach {module}: {detail}")
            failures += 1
        else:
            print(f"PASS reach {module}: {detail}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
