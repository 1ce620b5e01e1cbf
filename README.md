# Chemung-REX

Chemung-REX is the literal-anchored regular-expression match engine of a 400G
inline intrusion-prevention processor, built in ASAP7 for 1.125 GHz. Packets
arrive on a 512-bit AXI4-Stream, the top deals each packet by flow hash to one of
eight mirrored slices along an east-west spine, each slice scans 8 bytes a cycle
with a hashed prefilter and confirms hits with DFA engines, and match events
leave in packet order on a 64-bit valid/ready stream.

<img src="runs/images/rex_slice_final.png" width="300" alt="routed slice"> <img src="runs/images/chemung_rex_final.png" width="500" alt="routed top">

The design is **not signed off**, and RTL freeze is not declared. Both
levels now have a GDS and a full `signoff run`, each from a detailed route
that was cut after the router's first pass (44,255 violations in the slice,
17,316 in the top), so their layout checks fail and their timing is an
estimate of a clean route. The top's global route has no overflow since the
collector's unnamed gates joined its east region. Figures and the runs that
made them are below and in `runs/runs.rst`.

## Targets and results

Figures come from the runs named in `runs/runs.rst`; each row gives the commit
whose files made it.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput | at least 44.5 bytes a cycle | 44.75 | bench `workload`, 15bdb84 |
| order held behind a long job | full rate at 5% job coverage | 15.38 bytes a cycle (open, design review S3) | bench `hold`, second phase, 15bdb84 |
| bench runs | 12 runs pass | 12 pass at both levels | `signoff run --only bench`, 15bdb84 |
| coverage, in CI | 90% of lines and branches | top 99.8% and 99.8%, slice 100% and 100% | `signoff run --only coverage`, 15bdb84 |
| mutants | 85% of 30, 70% of 20 in control | both levels pass | `signoff run --only mutants`, 15bdb84 |
| placed slice WNS at SS | -45 ps or better | +3.5 ps, TNS 0 (ideal clocks, chains stitched) | slice placement, RTL of 9b1bb95 |
| slice after the clock tree | setup and hold met | setup -2.4 ps, hold -34.0 ps, 261 hold buffers | slice clock tree, 15bdb84 files |
| slice global route | no overflow, timing met | no overflow (43.4%, M2 and M3 held back); setup -9.5 ps (TNS -17.2 ps) into the literal table's SRAM address, hold -1.3 ps into a window bank's SRAM | slice global route, ce71826 files on the clock tree database of 15bdb84 (`runs/2026-12-21-slice-signoff.rst`) |
| slice detailed route | no violations | 44,255 after the first pass, which alone was run (route stage 3,520 s at 13 threads); route rounds from the saved wires tried, none run to the end | slice route, first pass only, 3a0d807 (`runs/2026-12-21-slice-signoff.rst`, `runs/2026-12-21-top-collector.rst`) |
| slice sign-off timing | setup and hold met in both modes | setup -47.5 ps at SS, 77 endpoints, TNS -1,184 ps (engine 2's state into engine 3's slot view); hold -8.0 ps at FF, 16 endpoints, in both modes; no post-route repair | `signoff run signoff/rex_slice.toml` on that route, 3a0d807 |
| slice sign-off, other checks | SIGNOFF PASS | see the sign-off table below | the same run |
| placed top WNS at SS | -45 ps or better | +3.3 ps, TNS 0 (collector's gates in an east region of 82.9 x 174.2 um, die 946.9 x 476.3 um) | top placement on the routed slice's views, 9fbd6f4 (`runs/2026-12-21-top-collector.rst`) |
| top after the clock tree | setup and hold met | setup -103.6 ps (TNS -4,713 ps), hold -84.8 ps, read with clock wires at the platform's resistance after a balance on M5 | top clock tree, 9fbd6f4 |
| top global route | no overflow | 0 (7 min 49 s); setup -231.6 ps (TNS -21,609 ps, scan links across the die), hold -30.2 ps | top global route, 9fbd6f4 (33,116, 113,415 and 19,570 in the earlier tries of `runs/2026-12-21-top-route.rst`) |
| top detailed route | no violations | 17,316 after the first pass, which alone was run (25 min 33 s at 12 threads) | top route, c15ab6d |
| ENGINES | 3 to 6, total nearest 224,000 cells | 4 (3 misses the throughput goal) | ENGINES from the first synthesis |
| slice cells | 52,000 planned, 78,000 at most without buffers | 77,531 (70,973 without buffers and ties) | slice synthesis, 5bf62a3 |
| top cells of its own | 32,000 planned | 26,458 | top synthesis, 93e51bf |
| block cells | about 224,000 | about 646,700 | 8 slices and the top |
| SRAMs | 72 at ENGINES = 4 | 72 | slice synthesis |
| slice utilization | 56% at RTL freeze | 56.9% placed (die 204.3 x 207.4 um, 42,150 um2 of core) | floorplan check, RTL of 9b1bb95 placed with 15bdb84 files |
| channels between slices | 10 um at most | 8.64 um | top floorplan |
| SLVT share | 32% at most | slice 9.4% routed, top 8.4% after global route | slice route of 3a0d807, top global route of 9fbd6f4 |
| ingress and event latency | 6 edges at most | ingress 3 (columns 0, 1) and 4 (columns 2, 3), event 3 and 2, every slice | `scripts/latency.py` on the final netlists of the top (c15ab6d) and the slice (3a0d807) |
| static IR drop | 0.5% slice, 2.5% top | slice 0.24% with ideal supplies at its M6 pins; top not run | `signoff run signoff/rex_slice.toml`, 3a0d807 |
| scan shift, every chain | no broken chain | 35 of 35 (32 through the slices, 4,070, 4,069 and 128 flops in the top's own) | `scripts/scan_shift.py` on the final netlists of the top (c15ab6d) and the slice (3a0d807) |
| scan shift, slice final netlist | no broken chain | 4 of 4 chains (3,534 flops each) | `scripts/scan_shift.py` on the routed slice of 3a0d807 |
| control outputs after reset | none unknown | 7 of 7 known from 64 to 127 cycles after reset | `scripts/reset_xcheck.py` on the same final netlists |

## Slice sign-off

`signoff run signoff/rex_slice.toml --record` on the route cut after its
first pass (files of 3a0d807) ended in SIGNOFF FAIL. Every failed item stands
in `signoff/pending` with its figure.

| check | result |
|---|---|
| lock, size, placement, design, grid, crossings, equiv, coverage, bench, gatesim, parasitics, corners, macros, exceptions, constrained, sdc, rtl, power, mutants | pass |
| ir | pass, 0.24% (1.65 mV) with ideal supplies on the 144 M6 pins of each rail, 109.7 mW of which 97.6 mW in the macros |
| routing | fail, 76,796 router violations |
| drc | fail, 29,851 rule markers; 26 database shapes on M2 missing from the GDS |
| lvs | fail, 1,269 shorts and the same 26 shapes |
| slack | fail, setup -47.5 ps at SS (77 endpoints), hold -8.0 ps at FF (16 endpoints) in both modes |
| clocks | fail, one port register 60.6 ps before the mean (at most 44.4), clock slew 84.9 ps at 16 pins (at most 60) |
| electrical | fail, `scan_en` to the ingress slot gates' SE pins at 1.02 ns (at most 0.32) |
| structure | fail in that run, 7 constant `evt_data` bits and the unread `test_mode`; pass since they are listed with their reasons (`signoff run --only structure`, 65e1933) |

The routing, DRC and LVS failures follow from the cut route. The timing was
not repaired after routing, because every repair round reroutes its nets.

## Top sign-off

`signoff run signoff/chemung_rex.toml --record` on the top's first route
(files of 96cd6b9, slice views and layout of the slice's first route) had
judged every check but routing and drc when this version landed, so it has no
verdict yet; its routing and drc were still running. Every failed item stands
in `signoff/pending` with its figure.

| check | result |
|---|---|
| lock, size, design, structure, crossings, equiv, bench, coverage, parasitics, corners, gatesim, placement, power, grid, macros, mutants, exceptions, constrained, sdc, rtl | pass |
| slack | fail: setup -255.0 ps func (513 endpoints, scan links across the die) and -240.2 ps shift at SS; hold -54.1 ps func and -152.8 ps shift at SS (ingress's late gated registers) |
| clocks | fail: port skew 87.7 ps at SS (at most 44.4), clock slew 107.5 ps at 10 pins at TT (at most 60) |
| electrical | fail: 3.27 ns slew on the unbuffered event nets into the misplaced station registers (204 pins over) |
| ir | fail on VSS, 3.25% (22.8 mV) at slice 4 (at most 2.5%); VDD passes; bumps at 43.2 um, slices at 109.7 mW each |
| lvs | fail: flipped slices out of place in the GDS and 26 short M2 segments missing, so connections were not traced |
| routing | not yet judged: still running at landing (17,316 violations after the router's first pass) |
| drc | not yet judged: still running at landing |

## Open items

- Routes: both levels stop after the router's first pass (the slice's takes
  about an hour at 13 threads, the top's 25 minutes at 12). Rounds that
  continue a route from its saved wires (`LEVEL_ROUTE_ROUNDS`) open with a
  full pass and have not yet run to their end (`runs/2026-12-21-top-collector.rst`).
  The post-route repair stage (`make LEVEL-eco`) has not yet repaired anything.
- Top clock estimate: the tree stage balances the taps with clock wires on
  M5, the later stages estimate them at the platform's clock resistance, and
  the collector's band then reads 280 ps late. The global-route stage's hold
  repair ran on that estimate.
- Top scan chains: the chains on clk run out and back from the west edge, and
  the reorder by clock leaf lengthened them from 11,657 and 12,577 um to
  32,431 and 98,176 um. Links across the die are functional setup paths (the
  scan flops' SI check holds with `scan_en` at 0), up to -437 ps.
- Top spine: the station's event registers for columns 0 and 1 were placed
  in the east region, and their 880 um nets from the slice pins have no
  repeater (3.27 ns slew at sign-off). `evt_credit` still crosses the die in
  one cycle.
- Top GDS: the four flipped slices are streamed one block height below their
  rows, and 26 short M2 segments of the router are missing, as in the slice's
  GDS. Both fail LVS at the top (`runs/2026-12-21-top-collector.rst`).
- Flat timing: `scripts/flat_timing.tcl` ran for each mode and corner on
  the first routes of both levels (its first run stopped on its own check,
  which found 32 cells named `u_slice*`, tie cells among them, for 8 slices).
  The wrapper's table waits for the top's sign-off report. Worst slack, flat
  against the worse of the two levels' own sign-off: func SS setup -274.8 ps
  (-19.8 ps worse) and hold -46.2 ps (7.9 better), func FF hold -19.8 ps (8.3
  better), shift SS setup -240.2 ps (equal) and hold -102.5 ps (50.3 better),
  shift FF hold -62.6 ps (2.8 better). The slice budgets are still the
  estimated ones.
- Slice: the `scan_en` tree is not repaired (1.02 ns at the slot gates), and
  the literal lookup's group registers see a clock slew of 84.9 ps.
- Top clock: port registers more than 50 ps before the mean are padded, which
  leaves registers 44 to 50 ps early, and any that come late, outside the
  specification's 44 ps.
- Slice clock tree: the register tree and the clock gates' tree part at the
  root, so OCV counts over their whole insertion; ingress's gated port
  registers come 41 ps after the mean at the fast corner.
- Synthesis merges the mid-die station's slice-reset register with the one in
  `u_reset`, so one register drives `rst_n` of all eight slices. The edge count
  is unchanged (doc/bus_plan.rst).
- Order held across slices behind one long job (design review S3, second part)
  gives 15.38 bytes a cycle. A trial with 64 packet slots gave 48.13 but took
  the slice to 86,455 cells against its limit of 78,000
  (`runs/2026-12-21-slots.rst`). The trial RTL has since been brought to
  76,221 cells at 64 slots with the bench passing at both levels; it is not
  landed, because its top coverage and mutants, timing and layout have not
  run, and RTL freeze is not declared.
- The block is about 2.9 times the planned 224,000 cells. Most of each slice lies
  outside the engines (class maps, first-stage filter, staging), so no ENGINES
  value comes near the plan; see `runs/2026-12-20-engines.rst`.
- Mutant survivors at both levels are listed in `doc/verification.rst`.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification, interface, bus plan, verification notes, design review table |
| `rtl/` | SystemVerilog: `lib/` wrappers, `slice/` the slice, `top/` the top |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, rule compiler and vector generator |
| `tests/` | GDS writer test; `cases/` holds the rule sets, the vectors of the twelve bench runs and the GDS writer's LEF and KLayout technology |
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
| `make ci` | the test command: model tests, the GDS writer test, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the slice flow through global placement, `signoff run --early` at both levels and the floorplan check |
| `make rex_slice-place` | the slice through placement with timing repair |
| `make rex_slice-final` | the slice through clock tree (`-cts`), global route (`-grt`), detailed route (`-route`), fill (`-fill`), post-route repair (`-eco`) and hand-off (database, DEF, netlist, SPEF, GDS); per level, `LEVEL_ROUTE_END_ITER=N` stops the router after N passes past its first, `LEVEL_ROUTE_ROUNDS` continues the route in rounds from its saved wires, and `LEVEL_ECO_REPAIR=0` keeps the post-route stage to extraction and reports (the Makefile's defaults are the settings of the recorded runs) |
| `make rex_slice-views` | the finished slice's abstract and its timing views, one corner a session |
| `make chemung_rex-place` | the top through placement, with the finished slice's views (`SLICE_VIEW_STAGE=4_cts` takes views of the slice's clock tree database instead) |
| `make LEVEL-cts`, `-grt`, `-route`, `-fill`, `-eco`, `-final` | the later stages of a level, each from the database of the one before (fill after detailed route; `-eco` repairs timing on the routed database) |
| `make scan-shift` | shifts a pattern through every chain of both finished levels |
| `make reset-xcheck` | four-state reset of the finished top with its slices, no control output unknown |
| `make latency` | ingress and event latency of every slice in simulation of the final netlists |
| `make bus-report` | stations, repeaters and routed layers of every spine bus, for the bus plan |
| `make flat-timing` | the top timed with the slice netlists and their parasitics, against each level's sign-off |
| `make -k signoff` | both levels to GDS, `signoff run` at each level and every project check (hours, outside CI) |
| `python3 -m model.gen_vectors` | rewrites the bench vectors in `tests/cases/` |
