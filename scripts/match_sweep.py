"""Full rate with every job matching, over many random sequences of flows.

Writes sequences of the half-coverage matching traffic (model.gen_vectors,
match_sequence: packets of 64 to 1,518 bytes with random flow hashes, a
40-byte matching job every 70 to 90 bytes), builds the design's bench with
Verilator from the RTL of this checkout, runs each sequence as the bench's
``sequence`` test and tabulates FIGURE sequence_bytes_per_cycle. The bench
fails a sequence below 44.5 bytes a cycle.

Exits 1 if any sequence fails, falls below full rate, crashes, times out or
prints no figure. It is not part of CI or of the twelve runs of the design's
bench; the run records name the commit and range it was run on.
"""
import argparse
import csv
import re
import statistics
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import gen_vectors  # noqa: E402

FULL_RATE = 44.5
RUN_TIMEOUT_S = 600
QUIET = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
         "-Wno-ZERODLY"]
FIGURE = re.compile(r"^FIGURE sequence_bytes_per_cycle ([0-9.]+)$", re.M)

# The clock gate as a level-sensitive latch with a blocking assignment.
# scripts/asap7_icg.v, which the netlist simulations use, writes its latch
# with a non-blocking assignment, and in this RTL build its gated clocks
# never pulsed: no event left the block.
CLOCK_GATE_MODEL = """module ICGx1_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def write_sequence(job):
    number, packets, out = job
    run = gen_vectors.match_sequence(number, packets)
    run.name = "sequence"
    outcome = gen_vectors.evaluate(run)
    # A few sequences also hold a job of another rule, found by chance in
    # the random bytes; they are run as they are and named in the table.
    try:
        gen_vectors.check_matches(outcome, 0, len(run.packets), 0.45, 0.5)
        note = ""
    except AssertionError as error:
        note = str(error)
    folder = out / str(number) / "sequence"
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in outcome.files.items():
        (folder / name).write_text(text)
    return number, note


def build(obj, jobs):
    obj.mkdir(parents=True, exist_ok=True)
    (obj / "clock_gate_model.v").write_text(CLOCK_GATE_MODEL)
    sources = [ROOT / "scripts" / "fakeram_models.v", obj / "clock_gate_model.v"]
    for folder in ("rtl/lib", "rtl/slice", "rtl/top"):
        sources += sorted((ROOT / folder).glob("*.sv"))
    sources += [ROOT / "tb" / "chemung_rex_bench_pkg.sv", ROOT / "tb" / "chemung_rex_tb.sv"]
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", *QUIET, "--Mdir", str(obj), "--cc", "--main",
               "--exe", "--prefix", "Vbench", "--top-module", "chemung_rex_tb", "-o", "bench",
               "--x-initial", "unique", "--x-assign", "unique", f"-I{ROOT / 'tb'}", *map(str, sources)]
    subprocess.run(command, check=True, cwd=ROOT, stdout=subprocess.DEVNULL)
    subprocess.run(["make", "-s", "-C", str(obj), "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"],
                   check=True, stdout=subprocess.DEVNULL)
    return obj / "bench"


def run_one(job):
    bench, number, cases, logs = job
    log = logs / f"{number}.log"
    try:
        done = subprocess.run([str(bench), "+verilator+seed+1", "+test=sequence", "+period_ns=0.8889",
                               f"+cases={cases / str(number)}"], cwd=ROOT, capture_output=True, text=True,
                              timeout=RUN_TIMEOUT_S)
        text = done.stdout + done.stderr
    except subprocess.TimeoutExpired:
        return number, None, "time-out"
    log.write_text(text)
    found = FIGURE.search(text)
    if not found:
        return number, None, "no figure"
    if "BENCH PASS" not in text:
        return number, float(found.group(1)), "bench fail"
    return number, float(found.group(1)), "pass"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--first", type=int, default=0, help="first sequence number")
    parser.add_argument("--count", type=int, default=200, help="number of sequences")
    parser.add_argument("--packets", type=int, default=1500, help="packets of each sequence")
    parser.add_argument("--jobs", type=int, default=8, help="sequences written and run side by side")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "match_sweep", help="work folder")
    arguments = parser.parse_args(argv)

    out = arguments.out.resolve()
    cases, logs, obj = out / "cases", out / "logs", out / "obj"
    logs.mkdir(parents=True, exist_ok=True)
    numbers = list(range(arguments.first, arguments.first + arguments.count))
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        notes = dict(pool.map(write_sequence, [(number, arguments.packets, cases) for number in numbers]))
    bench = build(obj, arguments.jobs)
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(run_one, [(bench, number, cases, logs) for number in numbers]))

    with open(out / "sweep.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["sequence", "bytes_per_cycle", "result", "note"])
        for number, rate, result in results:
            writer.writerow([number, "" if rate is None else f"{rate:.2f}", result, notes[number]])
    rates = [rate for _, rate, _ in results if rate is not None]
    misses = [(number, rate, result) for number, rate, result in results
              if result != "pass" or rate is None or rate < FULL_RATE]
    for number, rate, result in sorted(results, key=lambda row: (row[1] is not None, row[1] or 0.0))[:10]:
        print(f"sequence {number:5d}  {'-' if rate is None else f'{rate:6.2f}'}  {result}")
    if rates:
        print(f"{len(rates)} of {len(numbers)} sequences with a figure: lowest {min(rates):.2f}, "
              f"median {statistics.median(rates):.2f}, highest {max(rates):.2f} bytes a cycle")
    for number, note in notes.items():
        if note:
            print(f"note: sequence {number}: {note}")
    for number, rate, result in misses:
        print(f"MISS sequence {number}: {result}, {rate}")
    print(f"table in {out / 'sweep.csv'}")
    return 1 if misses or not rates else 0


if __name__ == "__main__":
    sys.exit(main())
