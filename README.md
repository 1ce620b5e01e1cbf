# Chemung-REX

Chemung-REX is the literal-anchored regular-expression match engine of a 400G
inline intrusion-prevention processor, built in ASAP7 for 1.125 GHz. Packets
arrive on a 512-bit AXI4-Stream, the top deals each packet by flow hash to one of
eight mirrored slices along an east-west spine, each slice scans 8 bytes a cycle
with a hashed prefilter and confirms hits with DFA engines, and match events
leave in packet order on a 64-bit valid/ready stream.

<img src="runs/images/rex_slice_final.png" width="360" alt="routed slice">

The design is **not signed off**, and RTL freeze is not declared. The slice
has a GDS and a full `signoff run`, from a detailed route that was cut after
its first pass (`ROUTE_END_ITER=0`) and still has 44,255 routing violations,
so its layout checks fail and its timing is an estimate of the clean route.
The top has been through placement and its clock tree on views of the
slice's clock tree database, but its global route overflows at the spine's
east end, where the collector sits; a wider east region is the current try.
Figures and the runs that made them are below and in `runs/runs.rst`.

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
| slice detailed route | no violations | 44,255 after the first pass, which alone was run (route stage 3,520 s at 13 threads) | slice route, `ROUTE_END_ITER=0`, 3a0d807 (`runs/2026-12-21-slice-signoff.rst`) |
| slice sign-off timing | setup and hold met in both modes | setup -47.5 ps at SS, 77 endpoints, TNS -1,184 ps (engine 2's state into engine 3's slot view); hold -8.0 ps at FF, 16 endpoints, in both modes; no post-route repair | `signoff run signoff/rex_slice.toml` on that route, 3a0d807 |
| slice sign-off, other checks | SIGNOFF PASS | see the sign-off table below | the same run |
| placed top WNS at SS | -45 ps or better | +11.6 ps, TNS 0 (east region 82.9 x 112 um, die 946.9 x 476.3 um) | top placement on slice views from its clock tree, files of this version (`runs/2026-12-21-top-route.rst`) |
| top after the clock tree | setup and hold met | setup -64.1 ps (TNS -1,305 ps) from the collector to slice 4, hold -2.9 ps; bands on a trunk of their own | top clock tree, east region 82.9 x 112 um, files of this version (`runs/2026-12-21-top-route.rst`) |
| top global route | no overflow | 33,116, 113,415 and 19,570 after three passes (east regions of 41.5 x 112, 41.5 x 196 and 82.9 x 112 um), all at the spine's east end | short global routes of the top's clock tree databases of 2d94df9, 7147f76 and this version |
| ENGINES | 3 to 6, total nearest 224,000 cells | 4 (3 misses the throughput goal) | ENGINES from the first synthesis |
| slice cells | 52,000 planned, 78,000 at most without buffers | 77,531 (70,973 without buffers and ties) | slice synthesis, 5bf62a3 |
| top cells of its own | 32,000 planned | 26,458 | top synthesis, 93e51bf |
| block cells | about 224,000 | about 646,700 | 8 slices and the top |
| SRAMs | 72 at ENGINES = 4 | 72 | slice synthesis |
| slice utilization | 56% at RTL freeze | 56.9% placed (die 204.3 x 207.4 um, 42,150 um2 of core) | floorplan check, RTL of 9b1bb95 placed with 15bdb84 files |
| channels between slices | 10 um at most | 8.64 um | top floorplan |
| SLVT share | 32% at most | slice 9.4% routed, top 6.8% after the clock tree | slice route of 3a0d807, top clock tree of this version |
| ingress and event latency | 6 edges at most | ingress 3 (columns 0, 1) and 4 (columns 2, 3), event 3 and 2, every slice | `scripts/latency.py` on the top's clock tree netlist with the slice's global-route netlist, 15bdb84 |
| static IR drop | 0.5% slice, 2.5% top | slice 0.24% with ideal supplies at its M6 pins; top not run | `signoff run signoff/rex_slice.toml`, 3a0d807 |
| scan shift, every chain | no broken chain | 35 of 35 (top with slices, chains reordered) | `scripts/scan_shift.py` on the top's clock tree netlist with the slice's global-route netlist, 15bdb84 |
| scan shift, slice final netlist | no broken chain | 4 of 4 chains (3,534 flops each) | `scripts/scan_shift.py` on the routed slice of 3a0d807 |
| control outputs after reset | none unknown | 7 of 7 known from 64 to 127 cycles after reset | `scripts/reset_xcheck.py` on the same two netlists |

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
| structure | fail, 7 constant `evt_data` bits and the unread `test_mode` |

The routing, DRC and LVS failures follow from the cut route. The timing was
not repaired after routing, because every repair round reroutes its nets.

## Open items

- Sign-off: the slice's route must run to the end. One pass takes about an
  hour at 13 threads and the first leaves 44,255 violations, so a full route
  does not fit in one working session with the stages after it; the stage can
  be cut short with `ROUTE_END_ITER`. The post-route repair stage
  (`make LEVEL-eco`) has not yet repaired anything, and the flat-timing
  scripts have not run.
- The top's global route overflows at the spine's east end: 33,116 with the
  collector in a 41.5 x 112 um region, 113,415 in a 41.5 x 196 um one, and
  19,570 after three passes in the current 82.9 x 112 um one, still in the
  region's west half next to the spine. The top has no route, GDS or
  `signoff run` yet.
- The top's runs so far used slice views of the slice's clock tree database
  (`SLICE_VIEW_STAGE=4_cts`). Views of the routed slice (cut after its first
  pass) are now written, one corner a session, with register latencies of
  449.6 ps slow, 338.4 ps typical and 276.2 ps fast (461.2 ps slow from the
  clock tree database).
- The top's bumps (`signoff/chemung_rex.bumps.toml`) were written for the
  884.7 um die of the first floorplan; the die is now 946.9 um wide, and the
  set is to be written again from the routed top.
- Slice: the `scan_en` tree is not repaired (1.02 ns at the slot gates), and
  the literal lookup's group registers see a clock slew of 84.9 ps.
- Top clock: port registers more than 50 ps before the mean are padded, which
  leaves registers 44 to 50 ps early, and any that come late, outside the
  specification's 44 ps. After the tree the top misses setup by 64 ps from
  the collector to slice 4's credit and from `m_evt_ready` into the output
  register.
- Slice clock tree: the register tree and the clock gates' tree part at the
  root, so OCV counts over their whole insertion; ingress's gated port
  registers come 41 ps after the mean at the fast corner.
- Synthesis merges the mid-die station's slice-reset register with the one in
  `u_reset`, so one register drives `rst_n` of all eight slices. The edge count
  is unchanged (doc/bus_plan.rst).
- Order held across slices behind one long job (design review S3, second part)
  gives 15.38 bytes a cycle. A trial with 64 packet slots gave 48.13 but took
  the slice to 86,455 cells against its limit of 78,000
  (`runs/2026-12-21-slots.rst`), so it was not landed, and RTL freeze is not
  declared.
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
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the slice flow through global placement, `signoff run --early` at both levels and the floorplan check |
| `make rex_slice-place` | the slice through placement with timing repair |
| `make rex_slice-final` | the slice through clock tree (`-cts`), global route (`-grt`), detailed route (`-route`), fill (`-fill`), post-route repair (`-eco`) and hand-off (database, DEF, netlist, SPEF, GDS); `ROUTE_END_ITER=N` stops the router after N passes past its first, `ECO_REPAIR=0` keeps the post-route stage to extraction and reports |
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
