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
(see below). The top of the frozen RTL, on the routed slice's views, routed
clean once (0 violations after pass 22 of the schedule). Its full sign-off
run found a fault of the flow: the tree stage's scan reorder had moved a
functional load, so equivalence and every gate-level test failed. The reorder
is fixed and checks itself (3f38fc7). The top was routed again from its tree
stage, and that route left 5 router violations. See the top sign-off section
for what was judged on which route.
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
| top detailed route | no violations | first route (4032ecf): 0 after pass 22 of the schedule (passes 1 and 2 left out), 66 minutes at 12 threads; second route (3f38fc7): 5 after pass 25, the schedule's last, 99 minutes; flow SDC after extraction of the second: setup -74.6 ps (TNS -7,268 ps), hold -37.8 ps, no post-route repair | top routes, `runs/2026-12-22-top-signoff.rst` |
| top sign-off timing | setup and hold met in both modes | setup -63.9 ps func at SS (238 endpoints, TNS -3,888 ps), -154.1 ps shift; hold -50.0 ps func at FF, -89.1 ps shift at SS | `signoff run` B, 3f38fc7 |
| flat timing | compared with each level's sign-off | func SS setup -199.2 ps flat against -63.9 (top) and -60.6 (slice), hold -20.3 against -6.3; func FF hold -32.5 against -50.0; shift equal to the top's | `scripts/flat_timing.tcl` on run B and the slice's 7f0df95 run (`runs/2026-12-22-top-signoff.rst`) |
| ENGINES | 3 to 6, total nearest 224,000 cells | 4 (3 misses the throughput goal) | ENGINES from the first synthesis |
| slice cells | 52,000 planned, 78,000 at most without buffers | 77,531 (70,973 without buffers and ties) | slice synthesis, 5bf62a3 |
| top cells of its own | 32,000 planned | 26,936 | top synthesis, 4032ecf |
| block cells | about 224,000 | about 646,700 | 8 slices and the top |
| SRAMs | 72 at ENGINES = 4 | 72 | slice synthesis |
| slice utilization | 56% at RTL freeze | 55.9% placed (die 207.792 x 207.360 um, 42,863 um2 of core) | floorplan check, e48b925 |
| channels between slices | 10 um at most | 8.64 um | top floorplan |
| SLVT share | 32% at most | slice 10.1% and top 8.8% after global route | slice global route of df1e989, top global route of 4032ecf |
| ingress and event latency | 6 edges at most | ingress 3 (columns 0, 1) and 4 (columns 2, 3), event 3 and 2, every slice (8 of 8 pass) | `scripts/latency.py` on the final netlists of the top's second clean route (3f38fc7) and the routed slice (7f0df95) |
| static IR drop | 0.5% slice, 2.5% top | slice 0.35% (VDD) with ideal supplies at its M6 pins; top VDD 2.35%, VSS **2.76%** (19.3 mV) at slice 4, fed at the bumps | `signoff run signoff/rex_slice.toml`, 7f0df95; top run B, 3f38fc7 |
| scan shift, every chain | no broken chain | 35 of 35 (32 through the slices, 4,072, 4,071 and 128 flops in the top's own) | `scripts/scan_shift.py` on the same final netlists |
| scan shift, slice final netlist | no broken chain | 4 of 4 chains (3,533 to 3,534 flops) | `scripts/scan_shift.py` on the clean slice of 7f0df95 |
| control outputs after reset | none unknown | 7 of 7 known, 64 of 64 cycles pass (failed on the frozen RTL before 4032ecf) | `scripts/reset_xcheck.py` on the same final netlists |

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

Two runs of `signoff run signoff/chemung_rex.toml` judge the top of the frozen
RTL (`runs/2026-12-22-top-signoff.rst`):

- **A**, `--record`, every check, on the first clean route (files of 4032ecf):
  SIGNOFF FAIL, 19 passed. Equivalence, the gate-level runs, power and IR
  failed on a fault of the flow: the tree stage's scan reorder had given the
  hold term of `u_regs.w_data[29]` another register's output. The reorder is
  fixed and checks itself (3f38fc7).
- **B**, every check but routing, drc, lvs and mutants (`--only`), on the
  second route, from the tree stage with the fix (files of 3f38fc7):
  SIGNOFF PARTIAL, 20 passed; no check failed outright. Its routing, drc and
  lvs were not run in this session (drc alone took 107 minutes in A), and
  mutants ran on this RTL with `--only lock,design,bench,mutants,coverage`.

| check | A (4032ecf, first route) | B (3f38fc7, second route) |
|---|---|---|
| lock, size, structure, crossings, design, placement, bench, grid, coverage, macros, parasitics, corners, exceptions, constrained, sdc, goals | pass | pass |
| equiv, rtl | fail: `u_regs.w_data[29]` differs (the reorder fault) | pass |
| gatesim | fail: every test on the final netlist | pass, 24 of 24 |
| power | error: the workload fails on the final netlist | pass: 893.6 mW, of which 876.3 mW in the slices |
| ir | error, as power | open: VDD 2.35% passes; VSS 2.76% (19.3 mV) at slice 4 (at most 2.5%) |
| slack | open: setup -65.0 ps func, -131.3 ps shift at SS; hold down to -47.1 ps func (FF), -88.0 ps shift (SS) | open: setup -63.9 ps func at SS (238 endpoints, 3.89 ns in all), -154.1 ps shift at SS; hold -6.3 SS, -22.3 TT, -50.0 FF func (`m_evt_ready` into `m_evt_data`), -89.1 ps SS shift (`scan_in[34]`) |
| clocks | open: port skew 54.3 ps TT, 64.9 ps FF; clock slew 80.3 ps at 5 pins (TT) | open: port skew 54.5 ps TT, 65.1 ps FF (SS passes; at most 44.4); clock slew 78.1 ps at 5 pins (TT, at most 60) |
| electrical | open: 62 pins over 0.32 ns at SS, up to 0.49 ns | open: 61 pins over 0.32 ns at SS, up to 0.52 ns (collector entries' D from the station) |
| routing | pass | not run (the router left 5 violations) |
| drc | pass, 0 violations (6,391 s) | not run |
| lvs | pass apart from the stale pending row of the cut route, now removed | not run |
| levels | fail: the slice's sign-off says FAIL and predates the ingress change, whose file the slice's bench reads | open, the same |
| mutants | pass | not run in B; pass on this RTL with `--only` |

## Open items

- Top: the second route (files of 3f38fc7, with the reorder fixed) ended
  with 5 router violations after the schedule's last pass, and its routing,
  drc and lvs were not judged; a full `--record` run of it is next. The full
  run of the first route took 107 minutes for drc alone.
- Flat timing (top run B with the slice of 7f0df95) reads setup -199.2 ps in
  func at SS, 135 ps worse than either level: the station's `east_data`
  registers into `in_data_q` of slices 3 and 7. The slice's port budgets
  generated from the same reads (`runs/2026-12-22-top-signoff.rst`) ask up to
  642 ps outside the slice on `spine_data` and 799 ps on `credit_row`, which
  no slice can meet; the top's side comes down first, and the slice keeps the
  estimated 400 ps budgets.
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
- Top IR drop: VSS 2.76% (19.3 mV) at slice 4 on the second route, against
  2.5%; VDD passes at 2.35%. The bump grid gives VSS 210 bumps against 242 on
  VDD; not yet traced further.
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
