import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from fnmatch import fnmatch
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MODES = ("func", "shift")
CORNERS = ("SS", "FF")

# The groups of the estimated budget and its figures: 400 ps of the 888.9 ps
# period outside the slice on each side
GROUPS = {
    "input": ("rst_n", "slice_id*", "spine_*", "evt_credit", "cfg_*", "scan_in*"),
    "output": ("credit_row", "credit_packet", "evt_valid", "evt_data*", "scan_out*"),
}
ESTIMATE = (400, 0)

# The slice SDC's driving cell and load at every port, repeated in the limits
DRIVER = "BUFx2_ASAP7_75t_R"
LOAD_FF = 2.0

# Covers what the slice's own run adds at its pins (its part of each port net
# and the driving cell) and a reference register a little off the mean
MARGIN = 10.0

# A small case names its own SDC folder, slice count and Liberty files
PASSED_ON = ("FLAT_CONSTRAINTS", "FLAT_SLICE_COUNT", "FLAT_LIBERTY")

REASONS = {
    "unread": "unread",
    "clock": "a clock",
    "constant_0": "constant 0",
    "constant_1": "constant 1",
    "no_arrival": "no arrival",
    "undriven": "undriven",
    "several_drivers": "several drivers",
    "unloaded": "no load in the top",
    "not_captured": "not captured in the top",
}


class BudgetError(Exception):
    pass


def measure(top, slice_, mode, corner, out, sta="sta", flow_home="/opt/orfs/flow", timeout=1800):
    table = out / f"budgets_{mode}_{corner}.txt"
    log = out / f"budgets_{mode}_{corner}.log"
    env = {
        "CORNER": corner,
        "MODE": mode,
        "TOP_OUT": str(top),
        "SLICE_OUT": str(slice_),
        "REPORT": str(table),
        "PATH": "/usr/local/bin:/usr/bin:/bin",
        "FLOW_HOME": flow_home,
    }
    env.update({name: os.environ[name] for name in PASSED_ON if name in os.environ})
    if table.exists():
        table.unlink()
    with open(log, "w") as handle:
        result = subprocess.run(
            [sta, "-exit", "-no_init", "-no_splash", str(ROOT / "scripts" / "slice_budgets.tcl")],
            env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
        )
    if result.returncode != 0 or not table.exists():
        raise BudgetError(f"sta failed for {mode} {corner}, see {log}")
    return table


def read_table(path):
    table = {"means": {}, "ports": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{number}"
        if len(words) >= 2 and words[0] in ("top", "slice", "mode", "corner"):
            table[words[0]] = line.split(" ", 1)[1]
        elif len(words) == 2 and words[0] == "period":
            table["period"] = float(words[1])
        elif len(words) == 5 and words[0] == "mean":
            table["means"][words[1]] = (float(words[2]), float(words[3]), int(words[4]))
        elif len(words) == 6 and words[0] == "port" and words[3] in GROUPS:
            table["ports"].append((words[1], words[2], words[3], float(words[4]), float(words[5]), None))
        elif len(words) == 7 and words[0] == "port" and words[3] in GROUPS and words[4:6] == ["-", "-"]:
            if words[6] not in REASONS:
                raise BudgetError(f"{where}: unknown reason '{words[6]}'")
            table["ports"].append((words[1], words[2], words[3], None, None, words[6]))
        else:
            raise BudgetError(f"{where}: cannot read '{line}'")
    for key in ("top", "slice", "mode", "corner", "period"):
        if key not in table:
            raise BudgetError(f"{path}: no {key} line")
    if not table["ports"]:
        raise BudgetError(f"{path}: no ports")
    return table


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def in_group(direction, port):
    return any(fnmatch(port, pattern) for pattern in GROUPS[direction])


class Figure:
    """The worst of one side of a port delay and where it was found."""

    def __init__(self, side):
        self.side = side
        self.value = None
        self.where = None

    def offer(self, value, where):
        if self.value is None or (value > self.value if self.side == "max" else value < self.value):
            self.value = value
            self.where = where


def merge(tables):
    sources = {(table["top"], table["slice"]) for table in tables}
    if len(sources) != 1:
        raise BudgetError(f"tables from different designs: {sorted(sources)}")
    modes = {table["mode"] for table in tables}
    if len(modes) != 1:
        raise BudgetError(f"tables of several modes in one budget: {sorted(modes)}")
    bits = {}
    for table in tables:
        run = f"{table['mode']} {table['corner']}"
        for slice_, port, direction, late, early, reason in table["ports"]:
            bit = bits.setdefault((direction, port), {"slices": {}, "reasons": {}})
            if reason is not None:
                bit["reasons"].setdefault(reason, set()).add(slice_)
                continue
            figures = bit["slices"].setdefault(slice_, (Figure("max"), Figure("min")))
            figures[0].offer(late, run)
            figures[1].offer(early, run)
    return sources.pop(), bits


def budgets(bits, margin):
    buses = {}
    left_out = []
    for (direction, port), bit in sorted(bits.items()):
        timed = bool(bit["slices"])
        if not in_group(direction, port):
            if timed:
                raise BudgetError(f"{direction} {port} is timed in flat timing but in no budget group")
            left_out.append((direction, port, bit["reasons"]))
            continue
        bus = buses.setdefault((direction, bus_of(port)), {
            "timed": [], "untimed": [], "late": Figure("max"), "early": Figure("min")})
        if not timed:
            bus["untimed"].append((port, bit["reasons"]))
            continue
        bus["timed"].append(port)
        for slice_, (late, early) in bit["slices"].items():
            bus["late"].offer(late.value, (slice_, port, late.where))
            bus["early"].offer(early.value, (slice_, port, early.where))
    for bus in buses.values():
        if bus["timed"]:
            bus["max"] = math.ceil(round(bus["late"].value + margin, 6))
            bus["min"] = math.floor(round(bus["early"].value - margin, 6))
    return buses, left_out


def reason_text(reasons):
    return "; ".join(f"{REASONS[reason]} ({', '.join(sorted(slices))})" for reason, slices in sorted(reasons.items()))


def port_list(ports, bus, every_bit):
    if every_bit:
        return bus if ports == [bus] else f"{{{bus}[*]}}"
    return "{" + " ".join(ports) + "}"


def runs_text(tables):
    modes = sorted({table["mode"] for table in tables}, key=lambda mode: (mode not in MODES, mode))
    corners = sorted({table["corner"] for table in tables}, key=lambda corner: (corner not in CORNERS, corner))
    return f"{' and '.join(modes)} at {' and '.join(corners)}"


def write_sdc(path, source, tables, buses, margin, report):
    top, slice_ = source
    slices = sorted({name for table in tables for name in table["means"]})
    lines = [
        f"# Generated by scripts/slice_budgets.py (scripts/slice_budgets.tcl in sta) from flat timing of {top} "
        f"and {slice_}, {runs_text(tables)}",
        f"# Worst of {len(slices)} slices and every run of this mode, from each slice's own mean register clock arrival (for",
        f"# outputs its mean late and early arrival), widened by {margin:g} ps: later for -max, earlier for -min.",
        f"# Per-slice figures: {report}",
        "source /opt/signoff/sdc.tcl",
        "set outside [at_mean_arrival clk]",
    ]
    for direction, command in (("input", "set_input_delay"), ("output", "set_output_delay")):
        lines += ["", f"# SLICE {direction.upper()}S"]
        kept = []
        for (side, name), bus in sorted(buses.items()):
            if side != direction:
                continue
            if bus["timed"]:
                ports = port_list(bus["timed"], name, not bus["untimed"])
                lines.append(f"{command} {{*}}$outside -max {bus['max']} [get_ports {ports}]")
                lines.append(f"{command} {{*}}$outside -min {bus['min']} [get_ports {ports}]")
            kept += bus["untimed"]
        if kept:
            lines.append("# No timed path in flat timing, so the estimate stays:")
            for port, reasons in kept:
                lines.append(f"# {port}: {reason_text(reasons)}")
            ports = "{" + " ".join(port for port, _ in kept) + "}"
            lines.append(f"{command} {{*}}$outside -max {ESTIMATE[0]} [get_ports {ports}]")
            lines.append(f"{command} {{*}}$outside -min {ESTIMATE[1]} [get_ports {ports}]")
    path.write_text("\n".join(lines) + "\n")


# The same budgets as sign-off limits of the slice: an SDC's -min must be at
# most the first figure and its -max at least the second. The entry for every
# port holds the loosest of them, and one entry a bus then tightens it. A bus
# whose constant bits keep the estimate gets the looser of the two, since a
# name with brackets would be read as a pattern.
def limit_groups(buses):
    groups = []
    for direction in GROUPS:
        for (side, name), bus in sorted(buses.items()):
            if side != direction:
                continue
            figures = [ESTIMATE] if bus["untimed"] else []
            if bus["timed"]:
                figures.append((bus["max"], bus["min"]))
            ports = bus["timed"] + [port for port, _ in bus["untimed"]]
            pattern = name if ports == [name] else name + "*"
            groups.append((direction, [pattern], min(late for late, _ in figures), max(early for _, early in figures)))
    return groups


def check_patterns(groups, ports):
    for _, names, _, _ in groups:
        for name in names:
            if name.endswith("*"):
                bus = name[:-1]
                others = sorted(port for port in ports if port.startswith(bus) and bus_of(port) != bus)
                if others:
                    raise BudgetError(f"the pattern {name} would also match {others[0]}")


def write_limits(path, source, tables, results):
    top, slice_ = source
    per_mode = {}
    for mode, (_, bits, buses, _) in results.items():
        groups = limit_groups(buses)
        check_patterns(groups, {port for _, port in bits})
        per_mode[mode] = groups
    lines = [
        f"# Generated by scripts/slice_budgets.py from flat timing of {top} and {slice_}, {runs_text(tables)}",
        "# The port budgets of the slice's budget SDCs, one set a mode, in ns",
    ]

    def entry(name, direction_figures, mode=None):
        lines.extend(["", "[[timing.port]]", f'name = "{name}"'])
        if mode is not None:
            lines.append(f'modes = ["{mode}"]')
        for direction, (late, early) in direction_figures.items():
            lines.append(f"{direction}_ns = [{early / 1000:.3f}, {late / 1000:.3f}]")

    # The entry for every port, in every mode, is the loosest of all; each
    # mode's entries then tighten it
    loosest = {}
    for groups in per_mode.values():
        for direction, _, late, early in groups:
            old_late, old_early = loosest.get(direction, (late, early))
            loosest[direction] = (min(late, old_late), max(early, old_early))
    entry("*", loosest)
    lines.extend([f'driver = "{DRIVER}"', f"load_ff = {LOAD_FF}"])
    for mode, groups in per_mode.items():
        for direction, names, late, early in groups:
            for name in names:
                entry(name, {direction: (late, early)}, mode)
    path.write_text("\n".join(lines) + "\n")


def write_report(path, source, results, margin):
    top, slice_ = source
    tables = [table for mode_tables, _, _, _ in results.values() for table in mode_tables]
    lines = [f"Slice port budgets from flat timing of {top} and {slice_}, {runs_text(tables)}, margin {margin:g} ps",
             "Each mode's budgets come from that mode's runs alone.", ""]
    for mode, (mode_tables, bits, buses, left_out) in results.items():
        lines += mode_report(mode, mode_tables, bits, buses, left_out) + [""]
    path.write_text("\n".join(lines))


def mode_report(mode, tables, bits, buses, left_out):
    runs = [(table["mode"], table["corner"], table) for table in tables]
    heading = mode.upper() + " MODE"
    lines = [f"{heading}: MEAN REGISTER CLOCK ARRIVAL AND HALF ITS LATE-EARLY SPREAD (ps)"]
    slices = sorted({name for table in tables for name in table["means"]})
    lines.append(f"{'slice':12}" + "".join(f"{mode + ' ' + corner:>16}" for mode, corner, _ in runs) + f"{'registers':>11}")
    for name in slices:
        means = [table["means"].get(name) for _, _, table in runs]
        registers = {mean[2] for mean in means if mean}
        lines.append(f"{name:12}" + "".join(f"{mean[0]:9.2f} {mean[1]:6.2f}" if mean else f"{'-':>16}" for mean in means)
                     + f"{'/'.join(str(count) for count in sorted(registers)):>11}")

    lines += ["", f"{heading}: PORT DELAYS PER SLICE, WORST OF THE RUNS (ps)",
              "Inputs count from the mean arrival, outputs from the mean late (max) and early (min) arrival."]
    lines.append(f"{'port':24} {'direction':9} {'slice':12} {'max':>9} {'run':>10} {'min':>9} {'run':>10}")
    for (direction, port), bit in sorted(bits.items()):
        for name in slices:
            if name in bit["slices"]:
                late, early = bit["slices"][name]
                lines.append(f"{port:24} {direction:9} {name:12} {late.value:9.2f} {late.where:>10} "
                             f"{early.value:9.2f} {early.where:>10}")
            else:
                reasons = [REASONS[reason] for reason, named in sorted(bit["reasons"].items()) if name in named]
                lines.append(f"{port:24} {direction:9} {name:12} {'-':>9} {'':10} {'-':>9} {'':10} "
                             f"{', '.join(reasons)}")

    lines += ["", f"{heading}: BUDGETS PER BUS (ps)"]
    lines.append(f"{'bus':20} {'direction':9} {'worst max':>9}  {'at':34} {'worst min':>9}  {'at':34} "
                 f"{'-max':>5} {'-min':>5}")
    for (direction, name), bus in sorted(buses.items()):
        if bus["timed"]:
            late, early = bus["late"], bus["early"]
            lines.append(f"{name:20} {direction:9} {late.value:9.2f}  {' '.join(late.where):34} "
                         f"{early.value:9.2f}  {' '.join(early.where):34} {bus['max']:5} {bus['min']:5}")
        for port, reasons in bus["untimed"]:
            lines.append(f"{port:20} {direction:9} {'-':>9}  {'estimate kept: ' + reason_text(reasons)}")
    if left_out:
        lines += ["", f"{heading}: OUTSIDE THE BUDGET GROUPS"]
        for direction, port, reasons in left_out:
            lines.append(f"{port:20} {direction:9} {reason_text(reasons)}")
    return lines


def budget_path(pattern, mode, modes):
    """The budget SDC of one mode: PATTERN with {mode} filled in. Each mode has
    its own SDC, since a port's delay in one mode says nothing of another: the
    scan ports' shift-mode figures count from a 10 ns period."""
    text = str(pattern)
    if "{mode}" not in text:
        if len(modes) > 1:
            raise BudgetError(f"budgets for {' and '.join(modes)} need a path with {{mode}} in it, not {text}")
        return Path(text)
    return Path(text.replace("{mode}", mode))


def by_mode(tables):
    modes = {}
    for table in tables:
        modes.setdefault(table["mode"], []).append(table)
    return {mode: modes[mode] for mode in sorted(modes, key=lambda mode: (mode not in MODES, mode))}


def generate(tables, budget_sdc, report, margin=MARGIN, limits=None):
    read = [read_table(Path(table)) for table in tables]
    sources = {(table["top"], table["slice"]) for table in read}
    if len(sources) != 1:
        raise BudgetError(f"tables from different designs: {sorted(sources)}")
    source = sources.pop()
    modes = by_mode(read)
    results = {}
    for mode, mode_tables in modes.items():
        _, bits = merge(mode_tables)
        buses, left_out = budgets(bits, margin)
        path = budget_path(budget_sdc, mode, list(modes))
        write_sdc(path, source, mode_tables, buses, margin, report)
        results[mode] = (mode_tables, bits, buses, left_out)
    write_report(Path(report), source, results, margin)
    if limits is not None:
        write_limits(Path(limits), source, read, results)
    return {mode: result[2] for mode, result in results.items()}


def run(top, slice_, out, budget_sdc, modes=MODES, corners=CORNERS, margin=MARGIN, limits=None, jobs=1,
        **sta_options):
    out.mkdir(parents=True, exist_ok=True)
    runs = [(mode, corner) for mode in modes for corner in corners]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        tables = list(pool.map(lambda run: measure(top, slice_, *run, out, **sta_options), runs))
    return generate(tables, budget_sdc, out / "slice_budgets.txt", margin, limits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="sign-off folder of chemung_rex")
    parser.add_argument("--slice", type=Path, required=True, help="sign-off folder of rex_slice")
    parser.add_argument("--out", type=Path, required=True, help="folder of the tables and the report")
    parser.add_argument("--budgets", type=Path, required=True,
                        help="budget SDC to write, one a mode: a path with {mode} in it")
    parser.add_argument("--limits", type=Path, help="sign-off limits of the same budgets to write (TOML)")
    parser.add_argument("--jobs", type=int, default=1, help="sta sessions at once")
    parser.add_argument("--margin", type=float, default=MARGIN, help="ps added to -max and taken from -min")
    parser.add_argument("--mode", action="append", choices=MODES)
    parser.add_argument("--corner", action="append", choices=CORNERS)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    try:
        run(args.top, args.slice, args.out, args.budgets, args.mode or MODES, args.corner or CORNERS, args.margin,
            args.limits, args.jobs, sta=args.sta, flow_home=args.flow_home, timeout=args.timeout)
    except BudgetError as error:
        sys.exit(str(error))
    print((args.out / "slice_budgets.txt").read_text(), end="")


if __name__ == "__main__":
    main()
