"""Flat timing of both levels in OpenSTA, against each level's own sign-off.

Runs scripts/flat_timing.tcl for every mode and corner, on the sign-off output
folders of chemung_rex and rex_slice, and writes a table of worst setup and
hold slack, flat and per level, with the difference. It exits 1 when any flat
setup or hold slack is negative.
"""

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import slice_budgets

MODES = ("func", "shift")
CORNERS = {"SS": "slow", "FF": "fast"}
KEYS = ("setup_wns", "hold_wns", "setup_tns", "hold_tns")


def run_corner(args, mode, corner, out):
    report = out / f"flat_{mode}_{corner}.txt"
    env = {
        "CORNER": corner,
        "MODE": mode,
        "TOP_OUT": str(args.top),
        "SLICE_OUT": str(args.slice),
        "REPORT": str(report),
        "PATH": "/usr/local/bin:/usr/bin:/bin",
        "FLOW_HOME": args.flow_home,
    }
    log = out / f"flat_{mode}_{corner}.log"
    with open(log, "w") as handle:
        result = subprocess.run(
            [args.sta, "-exit", "-no_init", "-no_splash", "scripts/flat_timing.tcl"],
            env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout,
        )
    if result.returncode != 0 or not report.exists():
        sys.exit(f"sta failed for {mode} {corner}, see {log}")
    return read_report(report)


def read_report(report):
    figures = {}
    for line in report.read_text().splitlines()[1:5]:
        match = re.fullmatch(r"(\w+) (-?[\d.]+)", line.strip())
        if not match or match.group(1) not in KEYS:
            sys.exit(f"{report}: cannot read '{line}'")
        figures[match.group(1)] = float(match.group(2))
    if set(figures) != set(KEYS):
        sys.exit(f"{report}: missing figures")
    return figures


def decide(flat):
    """Print a line per negative flat slack and return the exit code."""
    code = 0
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                slack = flat[mode, corner][f"{check}_wns"]
                if slack < 0:
                    print(f"FLAT TIMING FAIL {mode} {corner} {check} {slack:.1f} ps")
                    code = 1
    if code == 0:
        print("FLAT TIMING PASS")
    return code


def level_figure(folder, name):
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    if name not in figures:
        sys.exit(f"{folder}/report.json has no figure {name}")
    return 1000.0 * float(figures[name])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="sign-off folder of chemung_rex")
    parser.add_argument("--slice", type=Path, required=True, help="sign-off folder of rex_slice")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--budgets", type=Path, help="slice budget SDCs to write from the same reads, one a mode: a path with {mode} in it")
    parser.add_argument("--limits", type=Path, help="sign-off limits of the same budgets to write (TOML)")
    parser.add_argument("--jobs", type=int, default=1, help="mode and corner runs side by side (about 9 GB each)")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # Budgets first: they need no sign-off figures of either level
    if args.budgets:
        try:
            slice_budgets.run(args.top, args.slice, args.out, args.budgets, MODES, tuple(CORNERS),
                              limits=args.limits, jobs=args.jobs, sta=args.sta, flow_home=args.flow_home,
                              timeout=args.timeout)
        except slice_budgets.BudgetError as error:
            sys.exit(str(error))
        print(f"budgets: {args.budgets}, per slice in {args.out / 'slice_budgets.txt'}")

    runs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: run_corner(args, *run, args.out), runs))
    rows = []
    for (mode, corner), flat in zip(runs, results):
        for check in ("setup", "hold"):
            top = level_figure(args.top, f"{check}_slack_{mode}_{corner}_ns")
            slice_ = level_figure(args.slice, f"{check}_slack_{mode}_{corner}_ns")
            own = min(top, slice_)
            rows.append((mode, corner, check, flat[f"{check}_wns"], top, slice_, flat[f"{check}_wns"] - own))

    lines = [f"{'mode':6} {'corner':6} {'check':6} {'flat':>9} {'top':>9} {'slice':>9} {'flat - worse level':>19}"]
    for mode, corner, check, flat, top, slice_, difference in rows:
        lines.append(f"{mode:6} {corner:6} {check:6} {flat:9.1f} {top:9.1f} {slice_:9.1f} {difference:19.1f}")
    table = "\n".join(lines)
    (args.out / "flat_timing.txt").write_text(table + "\n")
    print(table)
    sys.exit(decide(dict(zip(runs, results))))


if __name__ == "__main__":
    main()
