import argparse
import concurrent.futures
import re
import subprocess
import sys
from pathlib import Path

# Byte address, word before the fall, reset word, word of the read before
REGISTERS = {
    "CONTROL":   (0xC00, 0x0000_0001, 0x0000_0000, 0x000F_0771),
    "THRESHOLD": (0xC04, 0x000F_0771, 0x0002_0308, 0x00B6_D5A3),
    "STATUS":    (0xC08, 0x0000_000F, 0x0000_0004, 0x000F_0771),
    "OVERFLOW":  (0xC0C, 0x00B6_D5A3, 0x0000_0000, 0x000F_0771),
}

# Fall times in ps from the commit edge: the cycle before it and the cycle after it
FIRST = -12500
LAST = 12500
STEP = 20

FALL = re.compile(r"^FALL (-?\d+) 0x([0-9a-f]+) moved=(\d) move=(-?\d+) word=(\S+) "
                  r"expected=([0-9a-f]+) late=(\d) x=(\d)$")
DELAY = re.compile(r"^DELAY clk_to_toggle=(-?\d+) reset_to_veto=(-?\d+) clk_to_read_clock=(-?\d+)$")


class Failure(Exception):
    pass


def simulate(arguments, address, first, step, count):
    command = ["vvp", "-n", str(arguments.vvp), f"+sdf={arguments.sdf}",
               f"+address={address:03x}", f"+first={first}", f"+step={step}", f"+count={count}"]
    run = subprocess.run(command, capture_output=True, text=True)
    log = run.stdout + run.stderr
    if run.returncode != 0:
        raise Failure(f"vvp exited {run.returncode}: {' '.join(command)}\n{log[-2000:]}")
    for line in log.splitlines():
        if line.startswith("ERROR") or "SDF ERROR" in line or "Unable to open SDF" in line:
            raise Failure(f"{' '.join(command)}: {line}")
    points = {}
    delay = None
    for line in log.splitlines():
        match = FALL.match(line)
        if match:
            offset = int(match[1])
            points[offset] = {
                "moved": int(match[3]),
                "move": int(match[4]),
                "word": match[5],
                "expected": int(match[6], 16),
                "late": int(match[7]),
                "x": int(match[8]),
            }
        match = DELAY.match(line)
        if match:
            delay = (int(match[1]), int(match[2]), int(match[3]))
    if len(points) != count or f"DONE {count}" not in log:
        raise Failure(f"{' '.join(command)}: {len(points)} of {count} fall times reported")
    return points, delay


def classify(point, register):
    _, expected, reset, before = REGISTERS[register]
    if not point["moved"]:
        return "none"
    word = point["word"]
    if "x" in word or "z" in word:
        return "unknown"
    value = int(word, 16)
    if value == expected:
        return "whole"
    if value == reset:
        return "reset"
    if value == before:
        return "stale"
    return "mixed"


# A word that changes after the move may also reach the slave
def bad(point, register):
    if point["x"]:
        return True
    return point["moved"] == 1 and (classify(point, register) != "whole" or point["late"] == 1)


def key(point):
    return (point["moved"], point["move"], point["word"], point["late"], point["x"])


# Runs of neighbouring scanned fall times that all hold
def windows(offsets, flags):
    spans = []
    open_span = False
    for offset in offsets:
        if flags[offset]:
            if open_span:
                spans[-1][1] = offset
            else:
                spans.append([offset, offset])
            open_span = True
        else:
            open_span = False
    return spans


def spans_text(spans):
    return ", ".join(f"{first} to {last}" for first, last in spans) or "none"


def sdf_delays(netlist, sdf):
    text = Path(netlist).read_text()
    instances = {}
    for output in ("acknowledge_toggle", "veto_enable"):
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

    toggle_rise = arc(instances["acknowledge_toggle"], r"IOPATH CLK Q \([\d.]+:([\d.]+):")
    veto_fall = arc(instances["veto_enable"], r"IOPATH RESET_B Q \(\) \([\d.]+:([\d.]+):")
    gate_rise = arc("u_gate_read", r"IOPATH CLK GCLK \([\d.]+:([\d.]+):")
    return (toggle_rise, veto_fall, gate_rise), instances


def scan_register(arguments, register):
    address = REGISTERS[register][0]
    count = (LAST - FIRST) // STEP + 1
    points, delay = simulate(arguments, address, FIRST, STEP, count)
    coarse = sorted(points)
    if any(point["expected"] != REGISTERS[register][1] for point in points.values()):
        raise Failure(f"{register}: testbench and scan disagree on the word")
    # Finer steps of 1 ps where neighbouring outcomes differ
    for left, right in zip(coarse, coarse[1:]):
        if key(points[left]) != key(points[right]):
            fine, _ = simulate(arguments, address, left + 1, 1, right - left - 1)
            points.update(fine)
    return register, points, delay, set(coarse)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vvp", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        expected, instances = sdf_delays(arguments.netlist, arguments.sdf)
        with concurrent.futures.ThreadPoolExecutor(len(REGISTERS)) as pool:
            results = list(pool.map(lambda register: scan_register(arguments, register), REGISTERS))
    except (Failure, OSError) as failure:
        print(f"FAIL {arguments.label}: {failure}")
        return 1

    failed = False
    lines = [f"{arguments.label}: fall of rst_n from {FIRST} to {LAST} ps around the commit edge, "
             f"{STEP} ps steps, 1 ps where outcomes change"]

    # Annotation
    arcs = (f"{instances['acknowledge_toggle']} CLK->Q rise", f"{instances['veto_enable']} RESET_B->Q fall",
            "u_gate_read CLK->GCLK rise")
    for register, _, delay, _ in results:
        if delay is None or any(value <= 0 or abs(value - want) > 1 for value, want in zip(delay, expected)):
            lines.append(f"  FAIL annotation ({register}): simulated {delay} ps, SDF {expected} ps for "
                         + ", ".join(arcs))
            failed = True
    if not failed:
        lines.append("  annotation as in the SDF: " + ", ".join(f"{arc} {value} ps" for arc, value in zip(arcs, expected)))

    total_bad = 0
    with open(Path(arguments.out) / "points.csv", "w") as table:
        table.write("register,fall_ps,moved,move_ps,word,outcome,late_change,unknown_toggle,bad\n")
        for register, points, _, coarse in results:
            offsets = sorted(points)
            flags = {offset: bad(points[offset], register) for offset in offsets}
            for offset in offsets:
                point = points[offset]
                table.write(f"{register},{offset},{point['moved']},{point['move'] if point['moved'] else ''},"
                            f"{point['word']},{classify(point, register)},{point['late']},{point['x']},"
                            f"{int(flags[offset])}\n")
            bad_offsets = [offset for offset in offsets if flags[offset]]
            coarse_bad = sum(1 for offset in coarse if flags[offset])
            moved = {offset: bool(points[offset]["moved"]) for offset in offsets}
            outcomes = {}
            for offset in offsets:
                outcome = classify(points[offset], register)
                outcomes[outcome] = outcomes.get(outcome, 0) + 1
            late = sum(1 for offset in offsets if points[offset]["late"])
            kinds = sorted({classify(points[offset], register) for offset in bad_offsets})
            line = f"  {register:9s} {len(offsets)} fall times ({len(coarse)} at {STEP} ps): BAD {len(bad_offsets)}"
            if bad_offsets:
                line += (f" ({coarse_bad} at {STEP} ps) at {spans_text(windows(offsets, flags))} ps"
                         f" ({'/'.join(kinds)} word)")
            line += (f"; toggle moved at {spans_text(windows(offsets, moved))} ps; "
                     + ", ".join(f"{name} {number}" for name, number in sorted(outcomes.items())))
            if late:
                line += f"; word changed after the move {late}"
            lines.append(line)
            total_bad += len(bad_offsets)

    lines.append(f"  {arguments.label}: {'BAD' if total_bad else 'no BAD'} outcomes ({total_bad})")
    summary = "\n".join(lines)
    print(summary)
    (Path(arguments.out) / "summary.txt").write_text(summary + "\n")
    if failed:
        return 1
    return 2 if total_bad else 0


if __name__ == "__main__":
    sys.exit(main())
