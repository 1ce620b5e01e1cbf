# Chemung-REX

Chemung-REX is the literal-anchored regular-expression match engine of a 400G
inline intrusion-prevention processor, built in ASAP7 for 1.125 GHz. Packets
arrive on a 512-bit AXI4-Stream, the top deals each packet by flow hash to one of
eight mirrored slices along an east-west spine, each slice scans 8 bytes a cycle
with a hashed prefilter and confirms hits with DFA engines, and match events
leave in packet order on a 64-bit valid/ready stream.

<img src="runs/images/rex_slice_place.png" width="360" alt="placed slice">

The design is **not signed off**. Both levels are placed, and the slice has
been through its clock tree and global route. The flow has stages through
detailed routing and GDS, but no run has reached them yet, so neither level
has a GDS or a full `signoff run`.

## Targets and results

Figures come from the runs named in `runs/runs.rst`; each row gives the commit
whose files made it.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput | at least 44.5 bytes a cycle | 44.75 | bench `workload`, 8088658 |
| order held behind a long job | full rate at 5% job coverage | 15.38 bytes a cycle (open, design review S3) | bench `hold`, second phase, 8088658 |
| bench runs | 12 runs pass, under 40 s | 12 pass, 33.7 s (top) and 36.5 s (slice) | `signoff run --only bench`, 8088658 |
| coverage | 90% of lines and branches | top 99.8% and 99.8%, slice 100% and 100% | `signoff run --only coverage`, 8088658 |
| mutants | 85% of 30, 70% of 20 in control | top 26 of 30 and 20 of 20; slice 27 of 30 and 19 of 20 | `signoff run --only mutants`, 8088658 |
| placed slice WNS at SS | -45 ps or better | +4.4 ps, TNS 0 (ideal clocks, chains stitched) | slice placement, 5bf62a3 |
| placed top WNS at SS | -45 ps or better | -13.1 ps, TNS -50.8 ps (ideal clocks) | top placement on the views of the slice placed at 0557d78, flow of 5bf62a3 |
| slice after the clock tree | setup and hold met | setup -45.9 ps, hold -62.1 ps | slice clock tree, 5bf62a3 |
| slice global route | no overflow, timing met | no overflow; setup -286.6 ps after repair; detailed route not reached yet | slice global route, 5bf62a3 |
| ENGINES | 3 to 6, total nearest 224,000 cells | 4 (3 misses the throughput goal) | ENGINES from the first synthesis |
| slice cells | 52,000 planned, 78,000 at most without buffers | 77,531 (70,973 without buffers and ties) | slice synthesis, 5bf62a3 |
| top cells of its own | 32,000 planned | 26,458 | top synthesis, 93e51bf |
| block cells | about 224,000 | about 646,700 | 8 slices and the top |
| SRAMs | 72 at ENGINES = 4 | 72 | slice synthesis |
| slice utilization | 56% at RTL freeze | 56.0% placed | floorplan check, 5bf62a3 |
| channels between slices | 10 um at most | 8.64 um | top floorplan |
| SLVT share | 32% at most | slice 7.2% after the clock tree, top 7.7% placed | slice clock tree and top placement |
| ingress and event latency | 6 edges at most | not measured on a netlist yet | |
| static IR drop | 0.5% slice, 2.5% top | not run yet | |
| scan shift, every chain | no broken chain | 4 of 4 (slice), 35 of 35 (top with slices) | `scripts/scan_shift.py` on the placed slice of 5bf62a3 and the placed top of 8088658 with chains |
| control outputs after reset | none unknown | 7 of 7 known | `scripts/reset_xcheck.py` on the same placed netlists |

## Open items

- Sign-off: detailed routing, GDS and the full `signoff run` at both levels,
  the top's clock tree, IR drop and flat timing are still to come. Repair at
  the slice's global route was still running hold repair after 90 minutes.
- After global route the slice misses setup by 287 ps at
  `g_engine[2].u_engine.t2_byte_q[2]`, against +4.4 ps at placement. The
  cause is not analysed yet.
- The slice's clock tree leaves registers behind clock gates and those on the
  free tree up to 120 ps apart at SS (400 to 522 ps), so hold repair stops with
  misses of 62 ps and 11,041 hold buffers. A leaf-balancing step is the next
  change to the clock script.
- The slice's `rst_n` port fans out to every register inside the cycle that the
  port budget leaves, and misses by 46 ps after the tree. A local reset register
  in the slice is the planned RTL fix.
- The top's stock clock tree reached a mean insertion of 1.9 ns over the 885 um
  die in a trial, so the top needs a designed trunk along the spine before it is
  routed.
- Order held across slices behind one long job (design review S3, second part)
  gives 15.38 bytes a cycle; 16 packet slots a slice are too few, and about 52
  would be needed. The fix is not made.
- The block is about 2.9 times the planned 224,000 cells. Most of each slice lies
  outside the engines (class maps, first-stage filter, staging), so no ENGINES
  value comes near the plan; see `runs/2026-12-20-engines.rst`.
- Ingress and event latency are set by the spine stations in the RTL, but no
  committed test measures them yet, on RTL or on a netlist.
- Four top mutants and three slice mutants survive; `doc/verification.rst` says
  why.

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
| `make rex_slice-final` | the slice through clock tree (`-cts`), global route (`-grt`), detailed route (`-route`) and hand-off (database, DEF, netlist, SPEF, GDS) |
| `make rex_slice-views` | the finished slice's abstract and its timing views, one corner a session |
| `make chemung_rex-place` | the top through placement, with the finished slice's views |
| `make scan-shift` | shifts a pattern through every chain of both finished levels |
| `make reset-xcheck` | four-state reset of the finished top with its slices, no control output unknown |
| `python3 -m model.gen_vectors` | rewrites the bench vectors in `tests/cases/` |
