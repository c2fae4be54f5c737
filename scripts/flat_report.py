#!/usr/bin/env python3
import argparse
import math
import os
import subprocess
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
MODES = ("func", "shift")
SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"
DETAIL = (SLOW, FAST)
CHECKS = ("setup", "hold")
SECTORS = tuple(f"u_sector{index}" for index in range(4))
MACROS = tuple(f"u_map.u_map_{name}.u_macro" for name in ("a0", "a1", "b0", "b1"))
MACRO_PATHS = ("read", "addr0", "csb0", "web0", "wmask0", "din0", "addr1", "csb1")
SPARE_INPUTS = ("addr1", "csb1")

CLASSES = {
    "partition_to_checker": ("Partition output to checker input register",
                             "``u_sector*/lc_valid`` and ``lc_centre`` to ``u_crossbar.own_*`` and ``neighbour_*``"),
    "map_read": ("Map macro read to map registers", "``dout0`` of the four macros to ``u_map.word_*``"),
    "map_access": ("Map macro read to csv_regs", "``dout0`` of the four macros to ``u_regs``"),
    "stub_to_map_address": ("Stub input to map address", "``u_stub_input`` registers to the macros' ``addr0``"),
    "axi_to_regs": ("AXI slave to csv_regs", "``u_axi_slave`` registers (``aclk``) to ``u_regs`` (``clk``)"),
    "reset_release": ("Reset release", "``u_reset_core``, ``u_reset_axi`` and ``u_reset_port`` to asynchronous reset pins"),
}

# Field names of each line of a session file, and which of them are times.
FIELDS = {
    "session": ("corner", "mode", "top", "sector", "spef"),
    "annotation": ("missing", "unannotated", "partial"),
    "slack": ("check", "wns", "tns", "start", "end"),
    "class": ("name", "check", "slack", "role", "start", "end", "launch_clock", "launch", "capture_clock", "capture",
              "launch_mid", "capture_mid"),
    "insertion": ("group", "clock", "pins", "min", "mean", "max"),
    "partition_pin": ("sector", "driver", "pin", "own", "sum"),
    "skew": ("clock", "skew", "early_pin", "early", "late_pin", "late"),
    "macro": ("macro", "kind", "check", "slack", "role", "start", "end", "launch_clock", "launch", "capture_clock",
              "capture", "launch_mid", "capture_mid", "offset"),
    "macro_unused": ("macro", "input"),
    "lc": ("sector", "check", "slack", "role", "start", "end", "launch_clock", "launch", "capture_clock", "capture",
           "launch_mid", "capture_mid"),
    "derate_probe": ("macro", "base_read", "base_input", "delay_read", "delay_input", "check_read", "check_input"),
    "slowdown": ("macro", "status", "low", "high", "check", "endpoint", "steps"),
    "end": (),
}
TIMES = {"wns", "tns", "slack", "launch", "capture", "launch_mid", "capture_mid", "min", "mean", "max", "pin", "own",
         "sum", "skew", "early", "late", "offset", "base_read", "base_input", "delay_read", "delay_input",
         "check_read", "check_input", "low", "high"}
COUNTS = {"missing", "unannotated", "partial", "pins", "steps"}


class RecordError(Exception):
    pass


# SESSION FILES
def read_session(folder, mode, corner):
    path = os.path.join(folder, f"{mode}_{corner}.txt")
    if not os.path.isfile(path):
        raise RecordError(f"{path} is missing, so the session of {mode} at {corner} failed or never ran")
    lines = {}
    ended = False
    with open(path) as handle:
        for number, text in enumerate(handle.read().splitlines(), 1):
            fields = text.split("\t")
            keyword, values = fields[0], fields[1:]
            if keyword not in FIELDS:
                raise RecordError(f"{path}:{number}: unknown line {text!r}")
            if ended:
                raise RecordError(f"{path}:{number}: line after the end")
            names = FIELDS[keyword]
            if len(values) != len(names):
                raise RecordError(f"{path}:{number}: {keyword} has {len(values)} fields, expected {len(names)}")
            entry = dict(zip(names, values))
            for name, value in entry.items():
                try:
                    if name in COUNTS:
                        entry[name] = int(value)
                    elif name in TIMES:
                        entry[name] = float(value)
                        if not math.isfinite(entry[name]):
                            raise ValueError
                except ValueError:
                    raise RecordError(f"{path}:{number}: {name} is {value!r}, no measured figure") from None
            if keyword == "end":
                ended = True
            lines.setdefault(keyword, []).append(entry)
    if not ended:
        raise RecordError(f"{path} has no end line, so it was cut short")
    session = lines["session"][0] if "session" in lines else None
    if session is None or session["corner"] != corner or session["mode"] != mode:
        raise RecordError(f"{path} is not the session of {mode} at {corner}")
    return lines


def one(lines, keyword, where, **match):
    found = [entry for entry in lines.get(keyword, []) if all(entry.get(key) == value for key, value in match.items())]
    if len(found) != 1:
        raise RecordError(f"{where}: {len(found)} {keyword} lines for {match or 'the session'}, expected exactly one")
    return found[0]


def load(folder):
    sessions = {}
    for corner in CORNERS:
        for mode in MODES:
            lines = read_session(folder, mode, corner)
            where = f"{mode} at {corner}"
            for check in CHECKS:
                one(lines, "slack", where, check=check)
            one(lines, "annotation", where)
            if mode == "func" and corner in DETAIL:
                for name in CLASSES:
                    for check in CHECKS:
                        one(lines, "class", where, name=name, check=check)
                for sector in SECTORS:
                    one(lines, "insertion", where, group=sector, clock="clk")
                    one(lines, "partition_pin", where, sector=sector)
                    for check in CHECKS:
                        one(lines, "lc", where, sector=sector, check=check)
                for macro in MACROS:
                    one(lines, "insertion", where, group=f"{macro}/clk0", clock="clk")
                    for kind in MACRO_PATHS:
                        for check in CHECKS:
                            timed = [entry for entry in lines.get("macro", [])
                                     if entry["macro"] == macro and entry["kind"] == kind and entry["check"] == check]
                            unused = [entry for entry in lines.get("macro_unused", [])
                                      if entry["macro"] == macro and entry["input"] == kind]
                            if kind in SPARE_INPUTS and len(unused) == 1 and not timed:
                                continue
                            if len(timed) != 1:
                                raise RecordError(f"{where}: no {check} figure for {kind} of {macro}")
                for clock in ("clk", "aclk"):
                    one(lines, "insertion", where, group="top", clock=clock)
                    one(lines, "skew", where, clock=clock)
            if mode == "func" and corner == SLOW:
                one(lines, "derate_probe", where)
                for macro in MACROS:
                    one(lines, "slowdown", where, macro=macro)
            sessions[(mode, corner)] = lines
    return sessions


# TABLES
def table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            out.append(("   * - " if index == 0 else "     - ") + str(cell))
    out.append("")
    return out


def ns(value):
    return f"{value:+.3f}" if value < 0 or value > 0 else "0.000"


def plain(value):
    return f"{value:.3f}"


def literal(name):
    return f"``{name}``"


def commit_of_layouts():
    commit = os.environ.get("LAYOUT_COMMIT", "").strip()
    if commit:
        return commit
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise RecordError("no LAYOUT_COMMIT and no commit from git rev-parse")
    return result.stdout.strip()


def banner(commit):
    return [f".. Generated by scripts/flat_report.py through make flat-report, from the sessions of "
            f"scripts/flat_report.tcl on the layouts of commit {commit}. Edit the scripts, not this file.", ""]


# FLAT TIMING RECORD
def flat_record(sessions, commit, folder):
    first = sessions[("func", SLOW)]["session"][0]
    out = banner(commit)
    out += ["Flat timing across both levels", "==============================", ""]
    out += [f"The layouts of commit {commit} are timed flat in OpenSTA: the top's final netlist with the "
            "partition's final netlist under each of the four instances, and one parasitics file per corner in "
            "which every partition instance's nets are joined to the top's at the partition pins. Clocks are "
            "propagated, with the constraints of each mode and their derates (5% on cells and nets, 10% on the "
            "map macros). Figures through the map macros rest on their typical-only view.", ""]
    out += [f"Netlists ``{first['top']}`` and ``{first['sector']}``, session outputs in ``{folder}``.", ""]

    out += ["Setup and hold", "--------------", ""]
    rows = []
    for corner in CORNERS:
        for mode in MODES:
            lines = sessions[(mode, corner)]
            setup = one(lines, "slack", "", check="setup")
            hold = one(lines, "slack", "", check="hold")
            rows.append([corner, mode, ns(setup["wns"]), ns(setup["tns"]), ns(hold["wns"]), ns(hold["tns"]),
                         literal(setup["end"]), literal(hold["end"])])
    out += table(["Corner", "Mode", "Setup WNS (ns)", "Setup TNS (ns)", "Hold WNS (ns)", "Hold TNS (ns)",
                  "Worst setup endpoint", "Worst hold endpoint"], rows)
    annotation = [sessions[key]["annotation"][0] for key in sorted(sessions)]
    out += [f"Every driver with loads is annotated in each session; "
            f"{max(entry['unannotated'] for entry in annotation)} drivers without loads are not.", ""]

    out += ["Path classes", "------------", ""]
    out += [f"The worst setup path of each class at {SLOW} and the worst hold path at {FAST}, in ``func``. "
            "Clock arrivals are those of the rising edge at the clock pins at both ends, late at launch and "
            "early at capture for setup, the reverse for hold. The map macros launch ``dout0`` on the falling "
            "edge of ``clk0``.", ""]
    rows = []
    for name, (title, _) in CLASSES.items():
        for check, corner in (("setup", SLOW), ("hold", FAST)):
            entry = one(sessions[("func", corner)], "class", "", name=name, check=check)
            rows.append([title, f"{entry['role']} at {corner}", ns(entry["slack"]), literal(entry["start"]),
                         literal(entry["end"]), f"{plain(entry['launch'])} ({entry['launch_clock']})",
                         f"{plain(entry['capture'])} ({entry['capture_clock']})"])
    out += table(["Class", "Check", "Slack (ns)", "Startpoint", "Endpoint", "Launch clock (ns)",
                  "Capture clock (ns)"], rows)
    out += ["The classes are taken as follows:", ""]
    for title, scope in CLASSES.values():
        out.append(f"* {title}: {scope}.")
    out += ["", "The partitions' ``lc_*`` outputs reach no register under ``g_checker*``. The checker input "
            "register sits in the crossbar, which is where the first class ends, and the map words reach the "
            "checkers only through the window registers of ``u_map``.", ""]

    out += ["Insertion delay and skew", "------------------------", ""]
    out += ["Insertion is the late arrival of the rising edge at each clock pin of the flat netlist. The partition "
            "rows also give the arrival at the top buffer that drives the partition pin plus the partition's own "
            "mean insertion from its view session, which is what the top's tree was balanced to.", ""]
    rows = []
    groups = [("top", "clk"), ("top", "aclk")] + [(sector, "clk") for sector in SECTORS] + \
             [(f"{macro}/clk0", "clk") for macro in MACROS]
    for group, clock in groups:
        row = [f"{literal(group)} ({clock})" if group != "top" else f"top registers ({clock})"]
        for corner in DETAIL:
            entry = one(sessions[("func", corner)], "insertion", "", group=group, clock=clock)
            if entry["pins"] == 1:
                row.append(plain(entry["max"]))
            else:
                row.append(f"{plain(entry['min'])} / {plain(entry['mean'])} / {plain(entry['max'])}")
        for corner in DETAIL:
            if group in SECTORS:
                pin = one(sessions[("func", corner)], "partition_pin", "", sector=group)
                row.append(f"{plain(pin['pin'])} + {plain(pin['own'])} = {plain(pin['sum'])}")
            else:
                row.append("")
        row.insert(1, one(sessions[("func", SLOW)], "insertion", "", group=group, clock=clock)["pins"])
        rows.append(row)
    out += table(["Clock pins", "Pins", f"{SLOW} min / mean / max (ns)", f"{FAST} min / mean / max (ns)",
                  f"Pin plus own tree, {SLOW} (ns)", f"Pin plus own tree, {FAST} (ns)"], rows)
    rows = []
    for clock in ("clk", "aclk"):
        row = [clock]
        for corner in DETAIL:
            entry = one(sessions[("func", corner)], "skew", "", clock=clock)
            row.append(f"{plain(entry['skew'])}: {literal(entry['early_pin'])} at {plain(entry['early'])} to "
                       f"{literal(entry['late_pin'])} at {plain(entry['late'])}")
        rows.append(row)
    out += ["Skew is taken across both levels on the arrival midway between early and late, as OCV is budgeted "
            "apart.", ""]
    out += table(["Clock", f"Skew at {SLOW} (ns)", f"Skew at {FAST} (ns)"], rows)
    return out


# RISK RECORD
def risk_record(sessions, commit):
    slow = sessions[("func", SLOW)]
    out = banner(commit)
    out += ["Timing risks through the map macros and the partition outputs", "=" * 61, ""]
    out += [f"The layouts of commit {commit} are timed flat as in the flat timing record, in ``func`` at "
            f"{SLOW} and {FAST}. The map macros have a typical view only "
            "(sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C), so their paths are checked for the margin they "
            "keep if the macro is slower at ss than that view says.", ""]

    out += ["Map macro paths", "---------------", ""]
    out += ["Worst slack of the read path (``clk0`` through ``dout0`` to the register that takes it) and of each "
            "input of port 0. The offset is the ``clk0`` arrival less the arrival at the register at the other "
            f"end of the worst setup path at {SLOW}, both midway between early and late, so a positive offset "
            "means ``clk0`` comes later.", ""]
    rows = []
    for macro in MACROS:
        for kind in MACRO_PATHS:
            entries = {}
            for corner in DETAIL:
                for check in CHECKS:
                    found = [entry for entry in sessions[("func", corner)].get("macro", [])
                             if entry["macro"] == macro and entry["kind"] == kind and entry["check"] == check]
                    entries[(corner, check)] = found[0] if found else None
            if entries[(SLOW, "setup")] is None:
                continue
            setup = entries[(SLOW, "setup")]
            other = setup["end"] if kind == "read" else setup["start"]
            rows.append([literal(macro.split(".")[1]), literal(kind),
                         ns(entries[(SLOW, "setup")]["slack"]), ns(entries[(FAST, "setup")]["slack"]),
                         ns(entries[(SLOW, "hold")]["slack"]), ns(entries[(FAST, "hold")]["slack"]),
                         ns(setup["offset"]), literal(other)])
    out += table(["Macro", "Path", f"Setup {SLOW} (ns)", f"Setup {FAST} (ns)", f"Hold {SLOW} (ns)",
                  f"Hold {FAST} (ns)", "clk0 offset (ns)", f"Other end of the worst setup path at {SLOW}"], rows)
    unused = sorted({entry["input"] for entry in slow.get("macro_unused", [])})
    if unused:
        out += [f"Port 1 is tied off in every macro: no timed path reaches {', '.join(literal(pin) for pin in unused)}.",
                ""]

    out += ["Slowdown the macros tolerate at ss", "----------------------------------", ""]
    probe = one(slow, "derate_probe", "")
    out += [f"A slowdown ``s`` scales the macros' delay derates, ``set_timing_derate -cell_delay -late 1.10*s`` and "
            "``-early 0.90*s`` on ``[get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]``, and their setup and "
            "hold constraints through ``-cell_check -late s`` and ``-early s``. The delay derates do not reach "
            f"the constraint arcs: on ``{probe['macro'].split('.')[1]}`` a late delay derate of 2.20 took the "
            f"read setup slack from {ns(probe['base_read'])} to {ns(probe['delay_read'])} ns and left the input "
            f"setup slack at {ns(probe['delay_input'])} ns (from {ns(probe['base_input'])} ns), while "
            f"``-cell_check -late 2.0`` alone took the input setup slack to {ns(probe['check_input'])} ns and left "
            f"the read path at {ns(probe['check_read'])} ns.", ""]
    out += ["For each macro the largest ``s`` is searched at which setup and hold still pass on its read path and "
            "on every input, starting from the constraints' own derates (``s`` = 1, where the figures above are "
            "checked again), doubling until a check fails and then trying the geometric mean of the last pass and "
            "the first failure until the two are within 1%. All four macros are slowed together, which changes no other "
            "macro's paths, since no path passes two of them. The macro's hold constraints are negative in the "
            "typical view, so slowing the macro only widens its hold margins.", ""]
    rows = []
    for macro in MACROS:
        entry = one(slow, "slowdown", "", macro=macro)
        if entry["status"] == "passes":
            rows.append([literal(macro.split(".")[1]), f"{entry['low']:.2f}", f"{entry['high']:.2f}",
                         f"{1.10 * entry['low']:.2f}", entry["check"], literal(entry["endpoint"]), entry["steps"]])
        elif entry["status"] == "at_least":
            rows.append([literal(macro.split(".")[1]), f"at least {entry['low']:.2f}", "not reached",
                         f"{1.10 * entry['low']:.2f}", "none within the search", "", entry["steps"]])
        else:
            rows.append([literal(macro.split(".")[1]), "below 1.00", "1.00", "", entry["check"],
                         literal(entry["endpoint"]), entry["steps"]])
    out += table(["Macro", "Largest passing s", "First failing s", "Late delay derate at s", "Fails first",
                  "Endpoint", "Timing runs"], rows)

    out += ["Partition outputs", "-----------------", ""]
    out += ["Worst path through each partition's ``lc_*`` pins, from the output register inside the partition to "
            "the top register that takes it. Clock arrivals are those at the two registers, late at launch and "
            "early at capture for setup, the reverse for hold.", ""]
    rows = []
    for sector in SECTORS:
        for corner in DETAIL:
            for check in CHECKS:
                entry = one(sessions[("func", corner)], "lc", "", sector=sector, check=check)
                rows.append([literal(sector), f"{check} at {corner}", ns(entry["slack"]), literal(entry["start"]),
                             plain(entry["launch"]), literal(entry["end"]), plain(entry["capture"])])
    out += table(["Partition", "Check", "Slack (ns)", "Launch register", "Launch clock (ns)", "Capture register",
                  "Capture clock (ns)"], rows)
    return out


def write(path, lines):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path + ".partial", "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(path + ".partial", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sessions", help="folder of the session files of scripts/flat_report.tcl")
    parser.add_argument("flat", help="flat timing record to write")
    parser.add_argument("risk", help="risk record to write")
    args = parser.parse_args()
    sessions = load(args.sessions)
    commit = commit_of_layouts()
    write(args.flat, flat_record(sessions, commit, args.sessions))
    write(args.risk, risk_record(sessions, commit))
    print(f"PASS record flat timing: {args.flat} and {args.risk} from {len(sessions)} sessions, layouts of commit {commit}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, RecordError, ValueError, KeyError) as error:
        print(f"FAIL record flat timing: {error}", file=sys.stderr)
        sys.exit(1)
