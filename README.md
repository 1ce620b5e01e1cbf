# Chemung-REX

Chemung-REX is the literal-anchored regular-expression match engine of a 400G
inline intrusion-prevention processor, built in ASAP7 for 1.125 GHz. Packets
arrive on a 512-bit AXI4-Stream, the top deals each packet by flow hash to one of
eight mirrored slices along an east-west spine, each slice scans 8 bytes a cycle
with a hashed prefilter and confirms hits with DFA engines, and match events
leave in packet order on a 64-bit valid/ready stream.

<img src="runs/images/rex_slice_run_p.png" width="300" alt="routed slice, run P">

The design is **not signed off**. The slice of the RTL on main, whose
prefilter lets the rows of a closed packet retire behind its scan, has been
built from synthesis to GDS (run P, files of 05c4224 and 8298d0f, the routed
slice above) and judged by a whole sign-off run: SIGNOFF FAIL with 23 checks
passed, failed on slack only because hold now passes and the pending hold row
of the earlier slice asked to be removed, with setup, port skew, clock and
signal slew and size open. With the pending rows written from this run,
`--only slack,clocks,electrical,size` stands OPEN on all four; the other
checks passed in the whole run. The top of this RTL has been placed on that
slice, given its clock tree and globally routed with no overflow (run P,
files of 8298d0f); it has no detailed route and no sign-off run, so flat
timing and the checks on both final netlists have not run on this RTL
either.

Each figure below names the run that made it and the commit of its files;
`runs/runs.rst` tables every run and `runs/*.rst` record the ones that
decided something.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput | at least 44.5 bytes a cycle | 60.97 | bench `workload`, first phase; `signoff run --only bench`, 8298d0f |
| full rate with every job matching over 49% of the payload, random flow hashes | at least 44.5 bytes a cycle on every sequence | bench: 46.90, 52.15 and 47.38 on sequences 38, 165 and 176; 200 sequences of 1,500 packets: 45.45 to 56.24, median 51.81 | bench `workload`, second phase, 8298d0f; `scripts/match_sweep.py --first 0 --count 200` on 05c4224 (`runs/2026-12-27-retire-behind-scan-p.rst`) |
| full rate with long packets dealt to the slices in turn | at least 44.5 bytes a cycle | 56.79 with 4,096-byte and 56.28 with 16,383-byte packets; 47.01 with 160 packets of 4,096 to 16,383 bytes, lengths drawn at random (40.37 on the RTL before rows of a closed packet retired behind its scan) | bench `workload`, third and fourth phases, 8298d0f |
| scan rate of one slice at the first row credit | 8 bytes a cycle (the run fails below 7.75) | 7.98 with 1,500-byte packets, 8.00 with 512-byte packets | bench `repeat`, 8298d0f |
| a 16,383-byte packet into an idle slice | taken on consecutive cycles (255 edges from first to last beat) | 255; its event 2,318 edges after its first beat | bench `repeat`, 8298d0f |
| order held behind one long job | full rate at 5% job coverage | **28.40** bytes a cycle (open, design review S3) | bench `hold`, second phase, 8298d0f |
| bench runs | 12 runs pass | 12 of 12 at both levels; about 47 s in all at each level, on a machine busy with a layout | `signoff run --only lock,design,bench,mutants,coverage` at each level, 8298d0f |
| coverage | 90% of lines and branches | slice 100% of 798 lines and 374 branches; top 99.83% of 1,185 lines and 99.82% of 566 branches (the upper half of a 32-bit counter is not reached) | the same runs, 8298d0f; CI dry run of 8298d0f (`.ci/run`, 11 of 11 passed in 1,734 s) |
| mutants | 85% of 30, 70% of 20 in control | slice 26 of 30 and 18 of 20, top 27 of 30 and 19 of 20; survivors in `doc/verification.rst` | the same runs, 8298d0f |
| slice cells | 78,000 at most without buffers and ties (52,000 planned) | **95,951** by the flow's count (105,217 in all, 21,086 flops), over the limit | slice synthesis, run P, 05c4224 |
| top cells of its own | 48,000 at most without buffers and ties | 44,543 by the flow's count (47,851 in all, 16,526 flops); the size check reads the finished slice's views and has not run on them | top synthesis, run P, 05c4224 |
| SRAMs | 72 at ENGINES = 4 | 72 | slice synthesis |
| slice outline at 56% | from synthesis | 228.096 x 224.640 um | slice floorplan, run P, 05c4224 |
| slice placement WNS at SS | -45 ps or better | -7.1 ps, TNS -7.1 ps; 56% utilization | slice placement, run P, 05c4224 |
| slice after the clock tree | setup and hold met | setup -135.0 ps (`slice_id` into a spine lane clock gate), TNS -2.66 ns; hold +10.1 ps | slice clock tree, run P, 05c4224 |
| slice global route | no overflow, timing met | no overflow (39.5% of the resources); setup -105.6 ps (the literal lookup's hit data into a job FIFO entry), TNS -10.95 ns; hold +1.4 ps | slice global route, run P, 05c4224 |
| slice detailed route | no violations | 0 after pass 11 of the schedule (63,917 after pass 0, 18,271 after pass 3), 8,937 s at 12 threads | slice route, run P, 8298d0f |
| slice after routing | setup and hold met | setup -99.7 ps, TNS -9.06 ns, -3.23 ns after 141 threshold swaps (`slice_id` into the lane clock gates); hold -4.9 ps | the flow's post-route and final stages, run P, 8298d0f |
| slice sign-off | SIGNOFF PASS | SIGNOFF FAIL, 23 checks passed; slack failed on its pending hold row, which hold no longer needs (+0.6 ps); open: setup -85.1 ps, port skew 56.4 ps against 44.4 on 65 port registers, clock slew 87.3 ps on 2 pins, signal slew on 7 pins at SS and 22 at FF, cells. IR VDD 0.372%, VSS 0.450% at 123.7 mW; drc clean on 106 of 529 windows; mutants 26 of 30 and 18 of 20. With the pending rows written from this run, `--only slack,clocks,electrical,size` stands OPEN on all four | `signoff run signoff/rex_slice.toml --record`, run P |
| slice SLVT share | 32% at most | 8.1% of the final netlist's cells, fill included | slice final stage, run P |
| top placement WNS at SS | -45 ps or better | -313.3 ps, TNS -464 ps, all on two scan links between the collector and the ingress, which the flow times at the functional clock with `scan_en` free and sign-off times only in the shift mode; 79% utilization | top placement on run P's finished slice, 8298d0f (8 threads) |
| top after the clock tree | setup and hold met | setup -476.6 ps and -235.9 ps (the same scan links), TNS -5.83 ns, with the collector's `m_evt_valid` into the registers block's drain count at -177.7 ps and the reset stretch into `s_axil_rdata` at -99.8 ps; hold +14.7 ps (9,607 hold buffers) | top clock tree on run P's slice, 8298d0f |
| top global route | no overflow, timing met | no overflow (15.2% of the resources); setup -80.6 ps (`m_evt_ready` into `m_evt_data`), TNS -1.43 ns; hold -23.0 ps (the registers block's read data into `s_axil_rdata`); 5.7% SLVT | top global route on run P's slice, 8298d0f |
| channels between slices | 10 um at most | 8.64 um | top floorplan, run P |
| top die | | 1041.984 x 510.840 um (the slice outline of run P) | top floorplan, run P |
| ingress and event latency | 6 edges at most | not measured on this RTL (`make latency` needs both final netlists) | |
| scan shift through every chain | no broken chain | not run on this RTL | |
| control outputs after reset | none unknown | not run on this RTL | |
| flat timing across both levels | setup and hold met in every mode and corner | not run on this RTL | |
| static IR drop | 0.5% slice, 2.5% top | slice VDD 0.372% (2.6 mV), VSS 0.450% (3.15 mV) at 123.7 mW; top not run on this RTL | run P's slice sign-off |

## Open items

- The slice is over its cell limit: 95,942 cells without buffers and ties
  at sign-off against 78,000 (`signoff/pending`). Its 32 packet slots and
  pool of 96 matches hold full rate on every random flow sequence tried;
  with a pool of 64 the lowest of 200 sequences is 44.57 bytes a cycle
  (`runs/2026-12-25-order-buffer-n.rst`).
- Slice timing after routing (run P, sign-off): setup -85.1 ps on
  `slice_id` into the spine capture's lane clock gates under the slice's
  estimated 400 ps input budget (in the top `slice_id` is a constant at each
  instance); port skew 56.4 ps against 44.4 on 65 of 664 port registers;
  clock slew 87.3 ps at TT on two pins; signal slew up to 0.353 ns on 7 pins
  at SS and 22 at FF. Each stands in `signoff/pending` with its figure. Hold
  passes at every corner. No ECO beyond the flow's own post-route stages
  has been made on the routed slice.
- The top of this RTL has no detailed route and no sign-off run yet.
  After its tree (run P) the collector's `m_evt_valid` into the registers
  block's drain count, one cycle across the die, reads -177.7 ps and the
  reset stretch into `s_axil_rdata` -99.8 ps; the two scan links between the
  collector and the ingress fail in the flow's functional timing only.
  At global route (run P) it misses setup by 80.6 ps on `m_evt_ready` into
  `m_evt_data` and hold by 23.0 ps in the registers block's read data into
  `s_axil_rdata`.
- The layout and timing figures of the top in `runs/signoff.csv` are of an
  earlier top (sign-off run C, whose slice RTL was 10de348), so the
  record check of the top stands in `signoff/pending` until a whole run of
  the top records its own.
- Flat timing, port budgets from it, ingress and event latency, scan shift
  and the four-state reset check need both final netlists and have not run
  on this RTL.
- Order held across slices behind one long job (design review S3) gives
  28.40 bytes a cycle against 44.5.
- The keep run's retire cases stop the scan at words found by a probe of the
  prefilter's queue on 05c4224; the bench does not check that the scan stops
  there, so a change of the fetch or spine timing can leave the cases
  passing without testing the retire bound (`doc/verification.rst`).
- The bench's twelve runs take about 47 s in all at each level, over the 40 s
  that the sign-off command advises.
- The slice's detailed route held up to 47.7 GB at 12 threads (the router's
  own peak, run P), on a machine of 47.2 GiB with 16 GiB of swap space.
  Without swap space the kernel stops it. Whether a lower
  `rex_slice_ROUTE_THREADS` lowers the peak has not been measured.
- Mutant survivors at both levels are listed in `doc/verification.rst`.
- The block is about 3.6 times the planned 224,000 cells; most of each slice
  lies outside the engines, so no ENGINES value comes near the plan
  (`runs/2026-12-20-engines.rst`).
- No ECO script or metal patch of an earlier layout is kept apart: the
  post-route repairs of both levels are the flow's own scripted stages
  (`flow/lib/eco.tcl`, `flow/lib/vt_swap.tcl`), which run on each new layout.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification, interface, integration notes, bus plan, verification notes, design review table |
| `rtl/` | SystemVerilog: `lib/` wrappers, `slice/` the slice, `top/` the top |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, rule compiler and vector generator |
| `tests/` | GDS writer test, slice budget and flat timing tests; `cases/` holds the rule sets, the vectors of the twelve bench runs, the GDS writer's LEF and KLayout technology, and the bad input for the threshold-swap stage's wire check |
| `constraints/` | SDC for each level and mode |
| `flow/` | Tcl flow, one folder for each level, `lib/` for shared procedures |
| `scripts/` | project checks that the sign-off command does not make |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | table of runs, records of the runs that decided something, `signoff.csv` |

## Tools

The project needs, as installed on the build machine: `signoff` (the sign-off
command, which alone decides sign-off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, GNU make and Python 3.11. The ASAP7 platform
of OpenROAD-flow-scripts is read in place from `$FLOW_HOME`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the GDS writer test, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the slice flow through placement, `signoff run --early` at both levels and the floorplan check |
| `make -k signoff` | both levels from a clean checkout to GDS, `signoff run` at each level and every project check (many hours, outside CI; `-k` runs every check whatever fails before it) |
| `make rex_slice-place` | the slice through placement with timing repair |
| `make LEVEL-cts`, `-grt`, `-route`, `-fill`, `-eco`, `-final` | the later stages of a level, each from the database of the one before |
| `make rex_slice-views` | the finished slice's abstract and its timing views, one corner a session (`rex_slice-views-4_cts`: the same from the slice's tree stage) |
| `make chemung_rex-place` | the top through placement on the finished slice's views (`TOP_SLICE_VIEWS=4_cts`: the top's stages up to fill take the slice's tree-stage views) |
| `make chemung_rex-views`, `make handoff` | the top's abstract and timing views; GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` (doc/integration.rst) |
| `make scan-shift`, `reset-xcheck`, `latency`, `bus-report`, `flat-timing` | the project's own checks on the final netlists of both levels |
| `python3 -m model.gen_vectors` | rewrites the bench vectors in `tests/cases/` |
| `python3 scripts/match_sweep.py --first 0 --count 200 --jobs 8` | outside CI: full rate with every job matching over many random flow sequences; exits 1 on any sequence below 44.5 bytes a cycle (about 15 minutes at 8 jobs) |

Every stage runs at a fixed thread count, `LEVEL_THREADS` (slice 8, top 8),
and the detailed routes at `LEVEL_ROUTE_THREADS` (12), because results repeat
exactly only at one count; the recorded runs use these. The detailed route
runs the router's pass schedule until a pass leaves no violation
(`LEVEL_ROUTE_END_ITER=N` stops it after pass N, `LEVEL_ROUTE_SKIP` leaves
passes out), and the route repair stage then routes again every net that it
left in violation. The other settings are described at the top of the
Makefile.
