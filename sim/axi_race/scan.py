import argparse
import concurrent.futures
import re
import subprocess
import sys
from pathlib import Path

FIRST_ADDRESS = 0x100
FIRST_WORD = 0x1111_1111
THRESHOLD = 0xC04
OFFERED_WORD = 0x2222_2222

# What the master does at the fall besides dropping its valids
VARIANTS = {
    "address": "write, AWADDR to 0",
    "payload": "write, AWADDR, WDATA and WSTRB to 0",
    "valids":  "write, valids only",
    "read":    "read, ARADDR to 0",
}

# Fall times in ps from the handshake edge: the edge itself, and the next edge,
# where slave_reset's first flop decides whether the transfer is stopped
WINDOWS = {
    "handshake edge": (-1500, 600),
    "next edge": (24600, 25400),
}
STEP = 20

REQUEST = re.compile(r"^REQUEST (-?\d+) write=([01xz]) address=([0-9a-fxz]{3}) wdata=([0-9a-fxz]{8}) "
                     r"wstrb=([0-9a-fxz])$")
POINT = re.compile(r"^POINT (-?\d+) (\w+) moves=(\d+) requests=(\d+) x=([01]) late=([01])$")
DELAY = re.compile(r"^DELAY clk_to_toggle=(-?\d+) reset_to_alive=(-?\d+) clk_to_address_clock=(-?\d+) "
                   r"clk_to_data_clock=(-?\d+)$")
TIMINGCHECK = re.compile(r"^SDF WARNING: \S+:\d+: TIMINGCHECK not supported\.$")
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$")


class Failure(Exception):
    pass


def simulate(arguments, variant, offset):
    command = ["vvp", "-n", str(arguments.vvp), f"+sdf={arguments.sdf}", f"+variant={variant}",
               f"+offset={offset}"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except subprocess.TimeoutExpired:
        raise Failure(f"timeout: {' '.join(command)}")
    log = run.stdout + run.stderr
    if run.returncode != 0:
        raise Failure(f"vvp exited {run.returncode}: {' '.join(command)}\n{log[-2000:]}")
    requests = []
    point = None
    delay = None
    done = False
    for line in log.splitlines():
        request = REQUEST.match(line)
        match = POINT.match(line)
        timing = DELAY.match(line)
        if request:
            requests.append((request[2], request[3], request[4], request[5]))
        elif match:
            point = {"moves": int(match[3]), "requests": int(match[4]), "x": int(match[5]),
                     "late": int(match[6])}
            if int(match[1]) != offset or match[2] != variant:
                raise Failure(f"{' '.join(command)}: reported {match[1]} {match[2]}")
        elif timing:
            delay = tuple(int(value) for value in timing.groups())
        elif line == "DONE":
            done = True
        elif not (TIMINGCHECK.match(line) or FINISH.match(line)):
            raise Failure(f"{' '.join(command)}: {line}")
    if point is None or delay is None or not done:
        raise Failure(f"{' '.join(command)}: no outcome reported")
    point["requests_seen"] = requests
    point["delay"] = delay
    return point


def describe(request):
    write, address, wdata, wstrb = request
    if write == "1":
        return f"write 0x{wdata[:4]}_{wdata[4:]} to 0x{address}, strobe {wstrb}"
    if write == "0":
        return f"read of 0x{address}"
    return f"request_write {write}, 0x{address}"


# Outcome text and whether it is BAD
def classify(point, variant):
    requests = point["requests_seen"]
    if point["x"]:
        known = f" ({describe(requests[0])})" if len(requests) == 1 else ""
        return f"unknown request signal{known}", True
    if point["late"]:
        return "payload changed after the toggle moved", True
    if point["moves"] != point["requests"] or point["requests"] != len(requests):
        return f"toggle moved {point['moves']} times, {point['requests']} answered", True
    if not requests:
        return "nothing sent", False
    if len(requests) > 1:
        return f"{len(requests)} requests", True
    write, address, wdata, wstrb = requests[0]
    if variant == "read":
        whole = write == "0" and address == f"{THRESHOLD:03x}"
    else:
        whole = (write, address, wdata, wstrb) == ("1", f"{THRESHOLD:03x}", f"{OFFERED_WORD:08x}", "f")
    if whole:
        return "offered transfer sent whole", False
    if (write, address, wdata, wstrb) == ("1", f"{FIRST_ADDRESS:03x}", f"{FIRST_WORD:08x}", "f"):
        return "earlier write sent again", True
    return describe(requests[0]), True


# Runs of neighbouring scanned fall times with one outcome
def runs(offsets, outcomes):
    spans = []
    for offset in offsets:
        if spans and spans[-1][2] == outcomes[offset]:
            spans[-1][1] = offset
        else:
            spans.append([offset, offset, outcomes[offset]])
    return spans


def spans_text(spans):
    return ", ".join(f"{first}..{last}" if first != last else f"{first}" for first, last in spans) or "none"


def sdf_delays(netlist, sdf):
    text = Path(netlist).read_text()
    instances = {}
    for output in ("request_toggle", "alive"):
        match = re.search(r"sky130_fd_sc_hd__\w+ (\w+) \((?:(?!\);).)*?\.Q\(" + output + r"\)", text, re.S)
        if not match:
            raise Failure(f"no flop drives {output} in {netlist}")
        instances[output] = match[1]
    cells = Path(sdf).read_text()

    def arc(instance, pattern):
        block = re.search(r"\(INSTANCE " + re.escape(instance) + r"\)(.*?)\(TIMINGCHECK", cells, re.S)
        if not block:
            raise Failure(f"no SDF cell {instance}")
        match = re.search(pattern, block[1])
        if not match:
            raise Failure(f"no arc {pattern} on {instance}")
        return round(float(match[1]) * 1000)

    return (arc(instances["request_toggle"], r"IOPATH CLK Q \([\d.]+:([\d.]+):"),
            arc(instances["alive"], r"IOPATH RESET_B Q \(\) \([\d.]+:([\d.]+):"),
            arc("u_gate_address", r"IOPATH CLK GCLK \([\d.]+:([\d.]+):"),
            arc("u_gate_data", r"IOPATH CLK GCLK \([\d.]+:([\d.]+):")), instances


def scan(arguments, pool, variant, first, last):
    offsets = list(range(first, last + 1, STEP))
    points = dict(zip(offsets, pool.map(lambda offset: simulate(arguments, variant, offset), offsets)))
    # Finer steps of 1 ps where neighbouring outcomes differ
    fine = []
    for left, right in zip(offsets, offsets[1:]):
        if classify(points[left], variant) != classify(points[right], variant):
            fine.extend(range(left + 1, right))
    points.update(zip(fine, pool.map(lambda offset: simulate(arguments, variant, offset), fine)))
    return points, len(offsets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vvp", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--workers", type=int, default=3)
    arguments = parser.parse_args()

    results = {}
    try:
        expected, instances = sdf_delays(arguments.netlist, arguments.sdf)
        with concurrent.futures.ThreadPoolExecutor(arguments.workers) as pool:
            for variant in VARIANTS:
                for window, (first, last) in WINDOWS.items():
                    results[variant, window] = scan(arguments, pool, variant, first, last)
    except (Failure, OSError) as failure:
        print(f"FAIL {arguments.label}: {failure}")
        return 1

    failed = False
    lines = [f"{arguments.label}: fall of aresetn from the handshake edge T, "
             + ", ".join(f"{first}..{last} ps" for first, last in WINDOWS.values())
             + f", {STEP} ps steps, 1 ps where outcomes change"]

    # Annotation
    arcs = (f"{instances['request_toggle']} CLK->Q rise", f"{instances['alive']} RESET_B->Q fall",
            "u_gate_address CLK->GCLK rise", "u_gate_data CLK->GCLK rise")
    delays = {point["delay"] for points, _ in results.values() for point in points.values()}
    if (len(delays) != 1 or expected[0] <= 0 or expected[1] <= 0 or expected[2:] != (0, 0)
            or any(abs(value - want) > 1 for value, want in zip(next(iter(delays)), expected))):
        lines.append(f"  FAIL annotation: simulated {sorted(delays)} ps, SDF {expected} ps for " + ", ".join(arcs))
        failed = True
    else:
        lines.append("  annotation as in the SDF: " + ", ".join(f"{arc} {value} ps" for arc, value in
                                                               zip(arcs, next(iter(delays)))))

    total_bad = 0
    with open(Path(arguments.out) / "points.csv", "w") as table:
        table.write("variant,fall_ps,outcome,bad\n")
        for variant, text in VARIANTS.items():
            lines.append(f"  {variant} ({text}):")
            sent = []
            dropped = []
            for window in WINDOWS:
                points, coarse = results[variant, window]
                offsets = sorted(points)
                judged = {offset: classify(points[offset], variant) for offset in offsets}
                for offset in offsets:
                    outcome, bad = judged[offset]
                    table.write(f"{variant},{offset},\"{outcome}\",{int(bad)}\n")
                bad_count = sum(1 for outcome, bad in judged.values() if bad)
                total_bad += bad_count
                lines.append(f"    {window}, {len(offsets)} fall times ({coarse} at {STEP} ps), BAD {bad_count}")
                for first, last, (outcome, bad) in runs(offsets, judged):
                    lines.append(f"      {first:6d} to {last:6d} ps  {'BAD ' if bad else ''}{outcome}")
                for first, last, (outcome, _) in runs(offsets, judged):
                    if outcome == "offered transfer sent whole":
                        sent.append((first, last))
                    elif outcome == "nothing sent":
                        dropped.append((first, last))
            lines.append(f"    sent whole at {spans_text(sent)} ps; dropped at {spans_text(dropped)} ps")

    lines.append(f"  {arguments.label}: {'BAD' if total_bad else 'no BAD'} outcomes ({total_bad})")
    summary = "\n".join(lines)
    print(summary)
    (Path(arguments.out) / "summary.txt").write_text(summary + "\n")
    if failed:
        return 1
    return 2 if total_bad else 0


if __name__ == "__main__":
    sys.exit(main())
