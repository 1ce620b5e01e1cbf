# Chemung-REX

Chemung-REX is the literal-anchored regular-expression match engine of a 400G
inline intrusion-prevention processor, built in ASAP7 for 1.125 GHz. Packets
arrive on a 512-bit AXI4-Stream, the top deals each packet by flow hash to one of
eight mirrored slices along an east-west spine, each slice scans 8 bytes a cycle
with a hashed prefilter and confirms hits with DFA engines, and match events
leave in packet order on a 64-bit valid/ready stream.

<img src="runs/images/rex_slice_place.png" width="360" alt="placed slice">

The design is **not signed off**. It stands at the trial netlist: full-size RTL,
a passing top-level testbench, and both levels placed. Routing, clock trees,
scan stitching and the full sign-off run are the next stage.

## Targets and results

Figures come from the runs named in `runs/runs.rst`; each row gives the commit
whose files made it.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput | at least 44.5 bytes a cycle | 44.75 | bench `workload`, 9cb14ac |
| bench runs | 12 runs pass, under 40 s | 12 pass, 39 to 45 s | `signoff run --only bench`, both levels, 9cb14ac |
| mutants | 85% of 30, 70% of 20 in control | top 27 of 30 and 20 of 20; slice 26 of 30 and 19 of 20 | `signoff run --only mutants`, 9cb14ac |
| placed slice WNS at SS | -45 ps or better | +3.3 ps, TNS 0 (ideal clocks) | slice placement in `make ci`, 0557d78 |
| placed top WNS at SS | -45 ps or better | -92.4 ps, TNS -3,965 ps (ideal clocks) | top placement, 24536b4 |
| ENGINES | 3 to 6, total nearest 224,000 cells | 4 (3 misses the throughput goal) | ENGINES from the first synthesis |
| slice cells | 52,000 planned, 78,000 at most without buffers | 77,290 (70,779 without buffers and ties) | slice synthesis, 56758d4 and 0557d78 |
| top cells of its own | 32,000 planned | 26,458 | top synthesis, 93e51bf |
| block cells | about 224,000 | 644,778 | 8 slices and the top |
| SRAMs | 72 at ENGINES = 4 | 72 | slice synthesis |
| slice utilization | 56% at RTL freeze | 56.0% placed | floorplan check in `make ci`, 0557d78 |
| channels between slices | 10 um at most | 8.64 um | top floorplan |
| SLVT share | 32% at most | slice 10.2%, top 8.9% (placed) | placements |
| ingress and event latency | 6 edges at most | not measured on a netlist yet | |
| static IR drop | 0.5% slice, 2.5% top | not run yet | |

## Open items

- Sign-off: routing, clock trees, scan stitching, GDS and the full `signoff run` at
  both levels have not been run.
- The block is about 2.9 times the planned 224,000 cells. Most of each slice lies
  outside the engines (class maps, first-stage filter, staging), so no ENGINES
  value comes near the plan; see `runs/2026-12-20-engines.rst`.
- The top's placed timing misses -45 ps by 47 ps: the worst paths run from the collector's match pulse across the die into the MATCHES counter's carry chain in the west region; see `runs/2026-12-20-top-place.rst`. The fix is a register stage or counters placed east, in the RTL.
- Ingress and event latency are set by the spine stations in the RTL, but no
  committed test measures them yet, on RTL or on a netlist.
- Order held across slices behind one long job (design review S3, second part:
  many short no-match packets behind a 750-byte job) is still open and has no
  directed run; the `hold` run covers only the first part and has no bound.
- Five slice mutants and three top mutants survive; `doc/verification.rst` says why.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification, interface, design review table |
| `rtl/` | SystemVerilog: `lib/` wrappers, `slice/` the slice, `top/` the top |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, rule compiler and vector generator |
| `tests/cases/` | rule sets and the vectors of the twelve bench runs |
| `constraints/` | SDC for each level and mode |
| `flow/` | Tcl flow, one folder for each level, `lib/` for shared procedures |
| `scripts/` | project checks that the sign-off command does not make |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The project needs, as installed on the build machine: `signoff` (the sign-off
command, which alone decides sign-off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, GNU make and Python 3.11. The ASAP7 platform
of OpenROAD-flow-scripts is read in place from `$FLOW_HOME`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench` at both levels, the slice flow through global placement, `signoff run --early` at both levels and the floorplan check |
| `make rex_slice-place` | the slice through placement with timing repair |
| `make chemung_rex-place` | the top through placement, with the placed slice's views |
| `python3 -m model.gen_vectors` | rewrites the bench vectors in `tests/cases/` |
