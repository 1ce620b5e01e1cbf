# Chemung-REX

Chemung-REX is the literal-anchored regular-expression match engine of a 400G
inline intrusion-prevention processor, built in ASAP7 for 1.125 GHz. Packets
arrive on a 512-bit AXI4-Stream, the top deals each packet by flow hash to one of
eight mirrored slices along an east-west spine, each slice scans 8 bytes a cycle
with a hashed prefilter and confirms hits with DFA engines, and match events
leave in packet order on a 64-bit valid/ready stream.

<img src="runs/images/rex_slice_final.png" width="300" alt="routed slice"> <img src="runs/images/chemung_rex_final.png" width="500" alt="routed top">

The design is **not signed off**. RTL freeze is declared at b7313e0: the
RTL under `rtl/` is frozen as it stands in that commit, and from there on an
RTL change needs a reason from a report, a review or a failing test, written
in its commit. One change has been made since: the ingress input register's
lookup select and first flag are reset (4032ecf), as the four-state reset
check failed on the final netlist.

The slice, at 56% utilization, routes clean and its sign-off judges that route
(see below). The top of the frozen RTL, on the routed slice's views, now also
routes clean (0 violations after pass 22 of the schedule). Its full sign-off
run found a fault of the flow: the tree stage's scan reorder had moved a
functional load, so equivalence and every gate-level test failed. The reorder
is fixed and checks itself (3f38fc7), and the top was routed again from its
tree stage; see the top sign-off section for what was judged on which route.
Figures and the runs that made them are below and in `runs/runs.rst`.

## RTL freeze

| item | value |
|---|---|
| frozen RTL | `rtl/` of b7313e0 (the slice's RTL unchanged since 9b1bb95) |
| slice die at 56% | 207.792 x 207.360 um, 43,088 um2 (placed 55.9%, cells, taps and macros over 42,863 um2 of core) |
| top die | 960.768 x 476.280 um |
| after freeze | an RTL change names its report, review item or failing test in its commit |
| changes after freeze | the ingress input register's lookup select and first flag are reset (the clock gate opens in reset); reason: the four-state reset check failed on `m_evt_valid` in the final netlist, traced to those two registers (runs/2026-12-22-top-signoff.rst) |

## Targets and results

Figures come from the runs named in `runs/runs.rst`; each row gives the commit
whose files made it.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput | at least 44.5 bytes a cycle | 44.84 | bench `workload`, b7313e0 |
| order held behind a long job | full rate at 5% job coverage | 15.38 bytes a cycle (open, design review S3) | bench `hold`, second phase, b7313e0 |
| bench runs | 12 runs pass | 12 pass at both levels | `signoff run --only bench`, 4032ecf (top), e432b80 (slice) |
| coverage, in CI | 90% of lines and branches | both levels pass | `signoff run --only coverage`, 4032ecf (top), e432b80 (slice) |
| mutants | 85% of 30, 70% of 20 in control | top passes (47 of 50 caught, the same three survivors) | `signoff run --only mutants`, 4032ecf |
| placed slice WNS at SS | -45 ps or better | +9.4 ps, TNS 0 | slice placement, e48b925 (`runs/2026-12-22-clean-route.rst`) |
| slice after the clock tree | setup and hold met | setup +5.1 ps, hold +10.8 ps | slice clock tree, df1e989 files |
| slice global route | no overflow, timing met | no overflow (41.2%); setup -1.6 ps, hold +2.0 ps | slice global route, df1e989 files |
| slice detailed route | no violations | 0 after pass 8 of the schedule (passes 1 and 2 left out), 89 minutes at 12 threads | slice route, df1e989 (`runs/2026-12-22-clean-route.rst`) |
| slice sign-off timing | setup and hold met in both modes | setup -60.6 ps at SS, 86 endpoints, TNS -2,171 ps; hold -6.0 ps at SS, one endpoint, in both modes; no post-route repair | `signoff run signoff/rex_slice.toml` on the clean route, 7f0df95 |
| slice sign-off, other checks | SIGNOFF PASS | see the sign-off table below | the same run |
| placed top WNS at SS | -45 ps or better | -12.0 ps, TNS -40 ps | top placement on the routed slice's views, 4032ecf (`runs/2026-12-22-top-signoff.rst`) |
| top after the clock tree | setup and hold met | setup -88.6 ps (TNS -24,271 ps, scan links and the reset stretch register's fanout), hold -31.8 ps | top clock tree, 4032ecf and 3f38fc7 (the same figures) |
| top global route | no overflow | 0; setup -78.8 ps (TNS -4,480 ps, `m_evt_ready` into `m_evt_data`), hold -7.2 ps; 8.8% SLVT | top global route, 3f38fc7 (-78.0 ps on 4032ecf) |
| top detailed route | no violations | 0 after pass 22 of the schedule (passes 1 and 2 left out), 66 minutes at 12 threads; flow SDC after extraction: setup -65.0 ps (TNS -8,056 ps), hold -35.5 ps, no post-route repair | top route, 4032ecf |
| ENGINES | 3 to 6, total nearest 224,000 cells | 4 (3 misses the throughput goal) | ENGINES from the first synthesis |
| slice cells | 52,000 planned, 78,000 at most without buffers | 77,531 (70,973 without buffers and ties) | slice synthesis, 5bf62a3 |
| top cells of its own | 32,000 planned | 26,936 | top synthesis, 4032ecf |
| block cells | about 224,000 | about 646,700 | 8 slices and the top |
| SRAMs | 72 at ENGINES = 4 | 72 | slice synthesis |
| slice utilization | 56% at RTL freeze | 55.9% placed (die 207.792 x 207.360 um, 42,863 um2 of core) | floorplan check, e48b925 |
| channels between slices | 10 um at most | 8.64 um | top floorplan |
| SLVT share | 32% at most | slice 10.1% and top 8.8% after global route | slice global route of df1e989, top global route of 4032ecf |
| ingress and event latency | 6 edges at most | ingress 3 (columns 0, 1) and 4 (columns 2, 3), event 3 and 2, every slice (8 of 8 pass) | `scripts/latency.py` on the final netlists of the frozen top (b7313e0, route cut after its first pass) and the clean slice (7f0df95) |
| static IR drop | 0.5% slice, 2.5% top | slice 0.35% (VDD) with ideal supplies at its M6 pins; top 3.25% on VSS on the previous RTL | `signoff run signoff/rex_slice.toml`, 7f0df95; top 96cd6b9 |
| scan shift, every chain | no broken chain | 35 of 35 (32 through the slices, 4,070, 4,069 and 128 flops in the top's own); previous RTL | `scripts/scan_shift.py` on the final netlists of the top (c15ab6d) and the slice (3a0d807) |
| scan shift, slice final netlist | no broken chain | 4 of 4 chains (3,533 to 3,534 flops) | `scripts/scan_shift.py` on the clean slice of 7f0df95 |
| control outputs after reset | none unknown | **fails**: `m_evt_valid` unknown from 64 to 127 cycles after reset (the six others known); cause not traced. 7 of 7 known on the previous RTL (c15ab6d) | `scripts/reset_xcheck.py` on the same final netlists as the latency row |

## Slice sign-off

`signoff run signoff/rex_slice.toml --record` on the clean route (files of
7f0df95, route as routed, no post-route repair) ended in SIGNOFF FAIL, with
21 checks passed. Routing, DRC and LVS failed only because their pending rows
from the cut route still stood, and nothing failed under them; those rows are
removed. Every other failed item stands in `signoff/pending` with its figure.

| check | result |
|---|---|
| lock, size, placement, structure, design, grid, crossings, equiv, bench, coverage, gatesim, parasitics, corners, macros, rtl, exceptions, constrained, sdc, power, mutants | pass |
| ir | pass, VDD 0.35% (2.45 mV), VSS 0.22%, with ideal supplies on the 144 M6 pins of each rail; 109.5 mW, of which 97.5 mW in the macros |
| routing | pass apart from the stale pending row: no rule violation |
| drc | pass apart from the stale pending row: 0 violations on 89 of 441 windows; 68,517 markers in the 13 rules that stock blocks break too, not judged |
| lvs | pass apart from the stale pending row (metal and vias traced to the cells' pins; ASAP7 has no LVS deck) |
| slack | fail: setup -60.6 ps at SS (86 endpoints, 2.17 ns in all, engine 2's `t2_byte_q` into `hot_q`); hold -6.0 ps at SS, -1.8 ps at FF, -0.1 ps at TT, one scan link in the configuration bitmap, in both modes |
| clocks | fail: clock slew 84.8 ps at TT on 59 pins of the literal lookup's group registers (at most 60); port skew passes (43.8 ps) |
| electrical | open: slew over 0.32 ns at 73 pins at SS, up to 0.376 ns at scan inputs of the class map |

Post-route repair could not be used on this route (`runs/2026-12-22-clean-route.rst`).

## Top sign-off

`signoff run signoff/chemung_rex.toml --record` on the top's first clean route
(files of 4032ecf, the routed slice's views and GDS) ended in SIGNOFF FAIL,
with 19 checks passed, every check judged (`runs/2026-12-22-top-signoff.rst`).
Equivalence, the gate-level runs, power and IR failed on a fault of the
flow, since fixed (3f38fc7): the tree stage's scan reorder had given the
hold term of `u_regs.w_data[29]` another register's output. The top was
routed again from its tree stage with the fix; see the open items for what
of that route was judged in this session.

| check | result on the first clean route (4032ecf) |
|---|---|
| lock, size, structure, crossings, design, placement, bench, grid, coverage, macros, parasitics, corners, mutants, exceptions, constrained, sdc, routing, goals | pass |
| drc | pass, 0 violations (6,391 s) |
| lvs | pass apart from the stale pending row from the cut route, now removed |
| equiv, rtl | fail: `u_regs.w_data[29]` differs (the reorder fault) |
| gatesim | fail: every test on the final netlist (the reorder fault); 12 of 24 pass on the synthesized netlist |
| power, ir | error: the workload fails on the final netlist, so neither was judged |
| slack | open: setup -65.0 ps func at SS (294 endpoints, 4.54 ns in all), -131.3 ps shift; hold -5.0 ps SS, -17.0 TT, -47.1 FF in func (`m_evt_ready` into `m_evt_data`), -88.0 ps SS in shift (`scan_in[34]`) |
| clocks | open: port skew passes at SS, 54.3 ps at TT and 64.9 ps at FF (at most 44.4); clock slew 80.3 ps at 5 pins at TT (at most 60) |
| electrical | open: 62 pins over 0.32 ns at SS, up to 0.49 ns (collector entries' D from the station) |
| levels | fail: the slice's sign-off says FAIL and predates the ingress change, whose file the slice's bench reads |

## Open items

- Top: the second clean route (files of 3f38fc7, with the reorder fixed) has
  no full sign-off run yet; its status is in `runs/2026-12-22-top-signoff.rst`.
  The full run of the first route took 107 minutes for DRC alone.
- Flat timing and the slice's port budgets from it: see
  `runs/2026-12-22-top-signoff.rst` for whether they ran on the second route.
  The slice still uses the estimated budgets unless that record says
  otherwise.
- The slice's sign-off must run again: its bench reads the top's RTL, which
  changed in 4032ecf, so the top's `levels` check takes it as stale.
- Top timing. The input ports' first registers (`s_axis_tdata` into
  `in_data`, `s_axis_tuser` into `in_select`, `m_evt_ready` into
  `m_evt_data`) miss setup by 30 to 60 ps: their budgets count from a
  reference register at the mean, and the 5% derates on a tree of about
  1.08 ns cost about 100 ps, with no reconvergence credit in the flow's
  report between the reference register's clock path and the capture
  register's. The top's registers are delayed to the far slices' latency,
  so a shorter tree needs a change of that balance. Hold at FF misses on
  `m_evt_ready` (-47.1 ps), and no post-route repair runs at the top.
- Shift mode at the top: `rst_n`, bypassed to every register in test mode,
  misses the 4.0 ns budget by 131 ps, and `scan_in[34]` misses hold at its
  first flop by 88 ps.
- Port skew at TT and FF: the port registers are padded to the mean at SS
  alone, and the ingress's come 54 to 65 ps early at the faster corners.
- Top scan chains: the reorder by clock leaf leaves the chains on clk at
  16,250 and 17,965 um (11,657 and 12,450 um as stitched); links that cross
  the die are timed at full speed in the flow.
- Slice timing: the route is signed off as routed. Post-route repair either
  buffers (RSZ-0074 on a database read back from disk), needs a detailed
  route of the whole slice (killed for memory at 41.6 GB), or, with threshold
  swaps alone, drops the wires of the swapped cells' nets through the global
  router's callback (`runs/2026-12-22-clean-route.rst`). Swaps chosen in one
  session and applied through the database in another remain to be tried;
  in a scratch session they reached -34.0 ps.
- Top IR drop: not judged on a route of the frozen RTL (the workload failed
  on the first route); VSS read 3.25% on the previous RTL with 210 VSS bumps
  against 242 VDD.
- Synthesis merges the mid-die station's slice-reset register with the one in
  `u_reset`, so one register drives `rst_n` of all eight slices. The edge count
  is unchanged (doc/bus_plan.rst).
- Order held across slices behind one long job (design review S3, second part)
  gives 15.38 bytes a cycle. A trial with 64 packet slots gave 48.13 but took
  the slice to 86,455 cells against its limit of 78,000
  (`runs/2026-12-21-slots.rst`). A later trial at 76,221 cells did not land.
  After freeze it needs this review item as its reason.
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
| `make rex_slice-final` | the slice through clock tree (`-cts`), global route (`-grt`), detailed route (`-route`), fill (`-fill`), post-route repair (`-eco`) and hand-off (database, DEF, netlist, SPEF, GDS); per level, `LEVEL_ROUTE_END_ITER=N` stops the router after pass N of its schedule, `LEVEL_ROUTE_MINUTES` stops it between passes once that time is spent, `LEVEL_ROUTE_SKIP` leaves passes of the schedule out, `LEVEL_ROUTE_ROUNDS` continues a route in rounds from its saved wires, and `LEVEL_ECO_REPAIR=0` keeps the post-route stage to extraction and reports (the Makefile's defaults are the settings of the recorded runs) |
| `make rex_slice-views` | the finished slice's abstract and its timing views, one corner a session (`rex_slice-views-4_cts`: the same from the slice's tree stage) |
| `make chemung_rex-place` | the top through placement, with the finished slice's views (`TOP_SLICE_VIEWS=4_cts`: the top's stages up to fill take the slice's tree-stage views, and its post-route and final stages the finished slice's) |
| `make LEVEL-cts`, `-grt`, `-route`, `-fill`, `-eco`, `-final` | the later stages of a level, each from the database of the one before (fill after detailed route; `-eco` repairs timing on the routed database) |
| `make scan-shift` | shifts a pattern through every chain of both finished levels |
| `make reset-xcheck` | four-state reset of the finished top with its slices, no control output unknown |
| `make latency` | ingress and event latency of every slice in simulation of the final netlists |
| `make bus-report` | stations, repeaters and routed layers of every spine bus, for the bus plan |
| `make flat-timing` | the top timed with the slice netlists and their parasitics, against each level's sign-off |
| `make -k signoff` | both levels to GDS, `signoff run` at each level and every project check (hours, outside CI) |
| `python3 -m model.gen_vectors` | rewrites the bench vectors in `tests/cases/` |
