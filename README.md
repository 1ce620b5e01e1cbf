# Chemung-REX

Chemung-REX is the literal-anchored regular-expression match engine of a 400G
inline intrusion-prevention processor, built in ASAP7 for 1.125 GHz. Packets
arrive on a 512-bit AXI4-Stream, the top deals each packet by flow hash to one of
eight mirrored slices along an east-west spine, each slice scans 8 bytes a cycle
with a hashed prefilter and confirms hits with DFA engines, and match events
leave in packet order on a 64-bit valid/ready stream.

<img src="runs/images/rex_slice_run_l.png" width="300" alt="routed slice, run L"> <img src="runs/images/chemung_rex_final.png" width="500" alt="routed top">

The design is **not signed off**. RTL freeze is declared at b7313e0: the
RTL under `rtl/` is frozen as it stands in that commit, and from there on an
RTL change needs a reason from a report, a review or a failing test, written
in its commit. Four changes have been made since: the ingress input
register's lookup select and first flag are reset (4032ecf), as the
four-state reset check failed on the final netlist; the slice paces its
row retirement and queues matches in a shared pool (a0bd824 to 8c61c23),
as the bench's scan-rate and matching full-rate tests failed; and the slice
keeps all but 16 row credits in a count of its own, fetches into an
eight-word queue, lets each engine hand its match to a result register and
queues up to 64 matches (903b9fb, f774569), as scan at the first credit and
full rate at 49% job coverage fell short (`runs/2026-12-25-slice-throughput-m.rst`);
and the top holds all 256 row credits again, each slice has 32 packet slots
and a pool of 96 matches, and the collector keeps 24 events a slice
(5dd96e7, timing rework 992bf8c), as long packets dealt in turn fell to 33.71 bytes a cycle and
three of 200 random flow sequences at 49% coverage fell below full rate
(`runs/2026-12-25-order-buffer-n.rst`).

**No layout matches the RTL on main past global route.** The slice RTL
changed again (5dd96e7, with a timing rework of the reporter in 992bf8c). Its
layout (run N) was first placed at setup -68.2 ps, TNS -180 ns, nearly all in
the reporter; after the rework it places at +1.5 ps, TNS 0. Its global route
has no overflow but setup -119.2 ps (a hold buffer on the path from the
literal lookup's anchor into the job FIFO), TNS -7.9 ns and hold -3.4 ps, so
detailed routing waits for those paths to be fixed
(`runs/2026-12-25-order-buffer-n.rst`). Run M,
the layout of f774569, reached global route and is not routed further. The
slice of 992bf8c is over its cell limit (95,064 against 78,000, listed in
`signoff/pending`; 80,929 on f774569). Run L, the clean route of the slice of 8c61c23
(`runs/2026-12-25-slice-route-l.rst`, picture
`runs/images/rex_slice_run_l.png`), is the last routed slice: its full
sign-off failed only on a pending row that had nothing under it (since
removed), with slack (setup -25.1 ps, hold -3.2 ps), clock slew and signal
slew open. The top has not been routed on either new slice: its last routed
layouts and sign-off figures (runs C to I) are of the slice RTL of 10de348.
On run M's tree-stage views it reached global route with no overflow, setup
-45.3 ps and hold -12.6 ps. Since 89f2b6b the top's flow credits input
budgets with half the clock's early-to-late spread, which took the top's
global-route setup from -170.4 to -29.7 ps in a copy of the stage. The slice
of 992bf8c is 227.664 x 224.640 um (216.864 x 216.000 on f774569), and the
top's die grows with it to 1040.256 x 510.840 um (run N's top floorplan);
the bump map and IR figures of the smaller die no longer apply.

On the frozen RTL (10de348) the slice, at 56% utilization, routed clean, and with threshold swaps after
routing its sign-off (SIGNOFF OPEN, 24 checks passed) is at
-34.7 ps of setup; slack, clock slew and electrical slew stay open, each in
`signoff/pending`. The top's last full sign-off is run C (files of 3e373a7):
setup -4.1 ps, routing and drc clean, IR over by 0.01%. Run D rebuilt the top
on the new slice views with fixes for slew, the shift mode's reset bound,
scan hold and the power grid, and lost 264 ps of setup on long wires, which
the flow now limits. Run H replaced the clock trunk with
two balanced trees along the spine, because the trunk's two ends swapped by
about 70 ps between the slow and the fast corner
(`runs/2026-12-23-top-clock-corners.rst`). Run I is the same flow rebuilt
from the committed files on a new build machine
(`runs/2026-12-23-rebuild-run-i.rst`): the slice repeated its earlier figures
exactly, and the top took the slice's tree-stage views up to fill. The top's
SDCs now count input budgets from the registers' mean clock arrival as a
number wherever one corner is loaded (sign-off, views), since OpenSTA gives
an input delay with a reference register no reconvergence credit. Judged so
with `--only slack,sdc`, run I misses setup at SS by 80.5 ps, all on
`m_evt_ready` through hold cells that the flow, which still counts from the
reference register, sized for the fast corner, and hold by 13.4 ps from
slice 1 into the station; every port input meets hold. Drc, lvs, power, IR
and the function checks were not run on run I.
Figures and the runs that made them are below and in `runs/runs.rst`.

## RTL freeze

| item | value |
|---|---|
| frozen RTL | `rtl/` of b7313e0 (the slice's RTL unchanged since 9b1bb95) |
| slice die at 56% | 207.792 x 207.360 um, 43,088 um2 (placed 55.9%, cells, taps and macros over 42,863 um2 of core) |
| top die | 960.768 x 476.280 um |
| after freeze | an RTL change names its report, review item or failing test in its commit |
| changes after freeze | the ingress input register's lookup select and first flag are reset (the clock gate opens in reset); reason: the four-state reset check failed on `m_evt_valid` in the final netlist, traced to those two registers (runs/2026-12-22-top-signoff.rst) |
| | the slice retires rows at most every other cycle, and its reporter queues older matches of a slot in a pool of 32 entries; reason: the bench's `scan_bytes_per_cycle` (7.18) and `match_bytes_per_cycle` (32.15) failed (a0bd824, with timing and size fixes in c468336, 2f3ad20 and 8c61c23; runs/2026-12-24-slice-throughput.rst) |
| | the top holds at most 16 row credits and the slice returns its other free rows at most every other cycle, the prefilter queue holds eight words, each engine has a result register and is free one cycle ahead of a certain end, and the pool holds 64 matches; reason: a slice scanned 7.42 bytes a cycle with 512-byte packets sent at the first credit and 7.09 on a whole-window packet, and the block gave 37.75 and 41.79 bytes a cycle on two seeds with every job matching over 49% of the payload (903b9fb, timing rework f774569; runs/2026-12-25-slice-throughput-m.rst) |
| slice die of 8c61c23 at 56% | 215.136 x 207.360 um from synthesis (run J; routed clean in run L) |
| slice die of f774569 at 56% | 216.864 x 216.000 um from synthesis (run M) |
| top die on the slice of f774569 | 997.056 x 493.560 um (floorplan of run M's top, on the slice's tree-stage views) |
| top die on the slice of 992bf8c | 1040.256 x 510.840 um (floorplan of run N's top, on the slice's tree-stage views) |
| | the top holds all 256 row credits again and the slice retires and returns a row at most every other cycle; each slice has 32 packet slots and a pool of 96 matches, and the collector keeps 24 events a slice with 24 event credits; reason: long packets dealt in turn gave 40.16 (4,096 bytes) to 33.71 (16,383 bytes) bytes a cycle, and 11 of 200 random flow sequences with every job matching over 49% of the payload fell below 44.5, the lowest at 42.64 (5dd96e7; runs/2026-12-25-order-buffer-n.rst) |
| slice die of 992bf8c at 56% | 227.664 x 224.640 um from synthesis (run N; 226.800 x 224.640 on 5dd96e7) |

## Targets and results

Figures come from the runs named in `runs/runs.rst`; each row gives the commit
whose files made it.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput | at least 44.5 bytes a cycle | 60.97 (50.54 on f774569, 46.90 on 8c61c23, 44.84 on 10de348) | bench `workload`, first phase, 5dd96e7 (own Verilator build of the bench) |
| full rate with every job matching, jobs over 48.8% of the payload, random flow hashes | at least 44.5 bytes a cycle on every sequence | bench: 46.85, 52.16 and 47.39 on sequences 38, 165 and 176 (41.99, 44.26 and 42.78 on e0f7214, which fail); 200 sequences of 1,500 packets 45.45 to 56.24, median 51.81 (11 of them below 44.5 on e0f7214, the lowest 42.64) | bench `workload`, second phase, 5dd96e7; `scripts/match_sweep.py --first 0 --count 200` on 992bf8c (`runs/2026-12-25-order-buffer-n.rst`) |
| full rate with long packets dealt in turn | at least 44.5 bytes a cycle | bench: 56.79 with 4,096-byte and 50.63 with 16,383-byte packets (40.16 and 33.71 on e0f7214, which fail); outside the bench 60.54, 56.83 and 52.64 with 4,096, 9,000 and 16,383 bytes; 41.02 with lengths drawn from 4,096 to 16,383, a stated limit | bench `workload`, third phase, 5dd96e7 (`runs/2026-12-25-order-buffer-n.rst`) |
| scan rate of one slice, beats at the first row credit with the window full | 8 bytes a cycle (the run fails below 7.75) | 7.98 (7.18 on 10de348, which fails) | bench `repeat`, 1,500-byte phase, 5dd96e7 |
| scan rate of one slice, 512-byte packets sent at the first credit | 8 bytes a cycle (the run fails below 7.75) | 8.00 (7.42 on 8c61c23, which fails); 8.00 with 1,024, 2,048 and 4,096-byte packets outside the bench | bench `repeat`, 512-byte phase, 5dd96e7 |
| a 16,383-byte packet into an idle slice | taken at the port on consecutive cycles (255 edges from first to last beat) | 255 (481 on e0f7214, which fails); its event 2,317 edges after its first beat | bench `repeat`, last packet, 5dd96e7 |
| order held behind a long job | full rate at 5% job coverage | 28.43 bytes a cycle (15.38 with 16 slots; open, design review S3) | bench `hold`, second phase, 5dd96e7 |
| bench runs | 12 runs pass | 12 pass at both levels; the runs take 93 s together at the slice and 87 s at the top, over the 40 s that the command advises (`workload` now has 3,384 packets) | `signoff run --only bench`, CI dry run of 15a5d01 |
| coverage, in CI | 90% of lines and branches | both levels pass | `signoff run --only coverage`, c468336 |
| mutants | 85% of 30, 70% of 20 in control | slice 26 of 30 and 18 of 20, top 27 of 30 and 19 of 20 (survivors in `doc/verification.rst`) | `signoff run --only lock,design,bench,mutants,coverage` at both levels, CI dry run of 15a5d01 |
| placed slice WNS at SS | -45 ps or better | +9.4 ps, TNS 0. Run M (f774569): +0.9 ps, TNS 0. Run N: -68.2 ps, TNS -180 ns on 5dd96e7 (nearly all in the reporter); +1.5 ps, TNS 0 after the reporter's timing rework | slice placement, e48b925 (`runs/2026-12-22-clean-route.rst`); run M, f774569; run N, 5dd96e7 and 992bf8c (`runs/2026-12-25-order-buffer-n.rst`) |
| slice after the clock tree | setup and hold met | setup +5.1 ps, hold +10.8 ps. Run J (8c61c23): setup -75.2 ps (`slice_id` into a spine lane clock gate), TNS -6.6 ns, hold +13.0 ps. Run M (f774569): setup -49.9 ps (class map into an engine's one-hot class), TNS -13.7 ns, hold +13.4 ps. Run N (992bf8c): setup -112.4 ps (`slice_id` into a spine lane clock gate; -69.6 ps register to register), TNS -5.2 ns, hold +9.5 ps | slice clock tree, df1e989 files; run J, 8c61c23; run M, f774569; run N, 992bf8c |
| slice global route | no overflow, timing met | no overflow (41.2%); setup -1.6 ps, hold +2.0 ps. Run K (8c61c23): no overflow (37.6%) with M4 to M6 at 0.1 (27 at window bank 1 with 0.2); setup -49.5 ps (`evt_credit`), TNS -774 ps, hold +1.9 ps. Run M (f774569): no overflow (38.5%); setup -13.8 ps (`slice_id`), TNS -86 ps, hold -3.9 ps. Run N (992bf8c): no overflow (39.4%); setup -119.2 ps (the literal lookup's anchor into a job FIFO entry through a 121 ps hold buffer), TNS -7.9 ns, hold -3.4 ps | slice global route, df1e989 files; run K, cf6489c; run M, f774569; run N, 992bf8c |
| slice detailed route | no violations | 0 after pass 8 of the schedule (passes 1 and 2 left out), 89 minutes at 12 threads. Run K (8c61c23): 14,059 after pass 3, stopped at the 150-minute budget (pass 0 59 minutes, pass 3 95 minutes, 2.7 and 2.5 times run I's); after threshold swaps on those wires setup -32.7 ps (`slice_id` into a spine lane clock gate), TNS -796 ps, hold -3.4 ps Run L (8c61c23, 240-minute budget): the same passes repeated exactly, then 390 after pass 4 and **0 after pass 8** (12,069 s at 12 threads); after threshold swaps setup -29.5 ps (`slice_id`), TNS -876 ps, hold -4.0 ps (a scan link at FF) | slice route, df1e989 (`runs/2026-12-22-clean-route.rst`); run K, cf6489c (`runs/2026-12-24-slice-throughput.rst`); run L, 00eb0ea (`runs/2026-12-25-slice-route-l.rst`) |
| slice sign-off timing | setup and hold met in both modes | setup -34.7 ps at SS, 43 endpoints, TNS -681 ps, after threshold swaps (-60.6 ps before them); hold -6.0 ps at SS, one endpoint, in both modes; repeated exactly on the rebuild of run I (`--only slack,clocks,electrical`). Run K (8c61c23, route with 14,059 violations): setup -28.0 ps at SS, 148 endpoints (`slice_id` into a spine lane clock gate); hold -0.6 ps at FF. Run L (8c61c23, clean route): setup -25.1 ps at SS, 153 endpoints, TNS -863 ps (`slice_id` into a spine lane clock gate); hold -3.2 ps at FF, one scan link | `signoff run signoff/rex_slice.toml --record` on the frozen RTL, files of f0063c4 (`runs/2026-12-23-top-run-d.rst`); rebuild, 54ec562 (`runs/2026-12-23-rebuild-run-i.rst`); run K, `--only slack,clocks,electrical`, cf6489c; run L, `--record`, 00eb0ea |
| slice sign-off, other checks | SIGNOFF PASS | see the sign-off table below | the same run |
| placed top WNS at SS | -45 ps or better | -12.0 ps, TNS -40 ps | top placement on the routed slice's views, 4032ecf (`runs/2026-12-22-top-signoff.rst`) |
| top after the clock tree | setup and hold met | setup -88.6 ps (TNS -24,271 ps, scan links and the reset stretch register's fanout), hold -31.8 ps. Run I: setup -306.9 ps (scan links with the scan enable free; `m_evt_ready` -133.2 ps), hold -29.1 ps | top clock tree, 4032ecf and 3f38fc7 (the same figures); run I, 54ec562 |
| top global route | no overflow | 0; setup -78.8 ps (TNS -4,480 ps, `m_evt_ready` into `m_evt_data`), hold -7.2 ps; 8.8% SLVT. Run D: 0 overflow; setup -188.5 ps (`m_evt_ready` into `m_evt_data` through a hold cell), hold -16.1 ps; 8.6% SLVT. Run H: 0 overflow; setup -168.1 ps (TNS -13,004 ps, the same path), hold -3.7 ps. Run I: 0 overflow; setup -174.6 ps (TNS -14,120 ps, `m_evt_ready`), hold -14.7 ps Run K (new slice's tree-stage views): 0 overflow; setup -170.4 ps (`m_evt_ready`), hold -19.9 ps. Copy of run K's tree and global-route stages with the input budget credit: 0 overflow; setup -29.7 ps (TNS -700 ps, `m_evt_ready`), hold -21.1 ps Run M (on the new slice's tree-stage views, die 997.056 x 493.560 um): 0 overflow; setup -45.3 ps (`s_axis_tdata` into the ingress input register), TNS -2,316 ps, hold -12.6 ps | top global route, 3f38fc7 (-78.0 ps on 4032ecf); run D (`runs/2026-12-23-top-run-d.rst`); run H, b3af8b9 (`runs/2026-12-23-top-clock-corners.rst`); run I, 54ec562 (`runs/2026-12-23-rebuild-run-i.rst`); run K, cf6489c; copy, 89f2b6b (`runs/2026-12-25-slice-route-l.rst`); run M, 0315686 (`runs/2026-12-25-slice-throughput-m.rst`) |
| top detailed route | no violations | first route (4032ecf): 0 after pass 22; second route (3f38fc7) and a further round: the same 5 at `s_axis_tdata[167]` after pass 25; route repair (3e373a7): the port moved two tracks, 0 violations; flow SDC after threshold swaps: setup -15.6 ps (TNS -221 ps), hold -38.7 ps. Run D: 0 after pass 23 (4,330 s at 10 threads); after threshold swaps setup -263.7 ps, hold -10.1 ps. Run E: 0 after pass 23; setup -134.4 ps, hold -7.3 ps. Run H: 0 after pass 21; setup -128.2 ps (TNS -7,503 ps), hold -7.7 ps. Run I: 0 after pass 23 (3,707 s at 14 threads); setup -138.7 ps (TNS -7,191 ps), hold -13.4 ps | top routes, `runs/2026-12-23-top-route-repair.rst`, `runs/2026-12-23-top-run-d.rst`, `runs/2026-12-23-top-clock-corners.rst`, `runs/2026-12-23-rebuild-run-i.rst` |
| top sign-off timing | setup and hold met in both modes | run C: setup -4.1 ps func at SS (3 endpoints, TNS -5.6 ps, `m_evt_ready` into `m_evt_data`), -159.8 ps shift (`rst_n`); hold -4.5 SS, -22.0 TT, -49.9 FF func (`m_evt_ready`), -88.8 ps shift at SS (`scan_in[34]`). Run H: setup -130.4 ps func at SS (160 endpoints, TNS -7.78 ns, `m_evt_ready`), passes at TT and in shift; hold -1.9 SS, -0.8 TT, -10.3 FF func, -49.8 SS, -37.1 TT, -31.6 FF shift (`scan_in[32]`); port skew passes at every corner. Run I, input budgets from the mean arrival (this commit's SDC): setup -80.5 ps func at SS (71 endpoints, TNS -3.12 ns, `m_evt_ready`); hold -13.4 SS, -1.4 TT in both modes (slice 1 into the station), FF passes; with the reference register (54ec562): setup -150.3 ps, shift hold -59.1 ps at `scan_in[32]` | `signoff run` C, 3e373a7; `signoff run --only slack,clocks,electrical,power,ir` on run H, b3af8b9; `--only slack,sdc` and `--only slack,clocks,electrical` on run I |
| flat timing | closed across both levels: setup and hold met in every mode and corner, the top timed with the slice netlists and their parasitics | open (`flat_timing` in `signoff/pending`). Run I: func SS setup -124.8 ps (the top's own `m_evt_ready`), into the slices -93.9 ps (`east_data` into slices 3 and 7); func SS hold -25.9 ps (slice 1 into the station), FF -10.2; shift SS hold -25.9, FF -18.0. The script exits 1 on any negative figure | `scripts/flat_timing.py` on run I with the slice of its rebuild, 54ec562 (`runs/2026-12-23-rebuild-run-i.rst`); earlier runs C, D and H in their records |
| ENGINES | 3 to 6, total nearest 224,000 cells | 4 (3 misses the throughput goal) | ENGINES from the first synthesis |
| slice cells | 52,000 planned, 78,000 at most without buffers | **95,064** without buffers and ties (104,175 in all, 21,068 flops), over the limit; 93,363 on 5dd96e7, 80,929 on f774569, 75,506 on 8c61c23 | slice synthesis, 992bf8c (run N) |
| top cells of its own | 32,000 planned, 48,000 at most without buffers | 43,912 without buffers and ties (47,161 in all); 25,142 on f774569 | top synthesis, 5dd96e7 (scratch folder) |
| block cells | about 224,000 | about 804,400 without buffers and ties | 8 slices and the top, 992bf8c |
| SRAMs | 72 at ENGINES = 4 | 72 | slice synthesis |
| slice utilization | 56% at RTL freeze | 55.9% placed (die 207.792 x 207.360 um, 42,863 um2 of core) | floorplan check, e48b925 |
| channels between slices | 10 um at most | 8.64 um | top floorplan |
| SLVT share | 32% at most | slice 10.1% after global route; top 8.9% of its final netlist's cells (3,584 of 40,492) after the threshold swaps | slice global route of df1e989, top final netlist of 3e373a7 |
| ingress and event latency | 6 edges at most | ingress 3 (columns 0, 1) and 4 (columns 2, 3), event 3 and 2, every slice (8 of 8 pass) | `scripts/latency.py` on the final netlists of run C (3e373a7) and the routed slice (7f0df95) |
| static IR drop | 0.5% slice, 2.5% top | slice 0.35% (VDD) with ideal supplies at its M6 pins, run L 0.27% (VDD), 0.24% (VSS) at 113.2 mW; top run C VDD **2.51%** (17.6 mV) at slice 0, VSS 1.99%; run D, with 2 um M8 and M9 straps and M8 at twice the density, VDD 1.54% (10.8 mV), VSS 1.21%, fed at every bump over the die | slice run of f0063c4 and run L (00eb0ea); top `signoff run --only power,ir` on run C (3e373a7), and `--only slack,clocks,electrical,power,ir` on run D (`runs/2026-12-23-top-run-d.rst`); run H the same as D (1.54%, 1.21%) |
| scan shift, every chain | no broken chain | 35 of 35 (32 through the slices, 4,072, 4,071 and 128 flops in the top's own) | `scripts/scan_shift.py` on the same final netlists |
| scan shift, slice final netlist | no broken chain | 4 of 4 chains (3,533 to 3,534 flops); run L: 4 of 4 (3,915 to 3,916 flops) | `scripts/scan_shift.py` on the clean slice of 7f0df95 and on run L (00eb0ea) |
| control outputs after reset | none unknown | 7 of 7 known, 64 of 64 cycles pass (failed on the frozen RTL before 4032ecf) | `scripts/reset_xcheck.py` on the same final netlists |

## Slice sign-off

`signoff run signoff/rex_slice.toml --record` on run L, the clean route of
the slice of 8c61c23 (files of 00eb0ea, `runs/2026-12-25-slice-route-l.rst`),
ended in SIGNOFF FAIL with 23 checks passed. The one failure was the pending
row of run K's unfinished route, which had nothing under it and has been
removed, so the slice stands OPEN on slack, clocks and electrical, each in
`signoff/pending`.

| check | run L (00eb0ea) |
|---|---|
| lock, size, placement, structure, design, grid, crossings, coverage, bench, equiv, macros, parasitics, corners, lvs, rtl, gatesim, exceptions, constrained, sdc, drc, mutants, power, ir | pass |
| routing | no violation, open or short; failed only on the pending row of run K, since removed |
| drc | 0 violations on 93 of 462 windows; 71,903 markers in the 13 rules that stock blocks break too, not judged |
| ir | VDD 0.27% (1.87 mV), VSS 0.24%, with ideal supplies on the M6 pins; 113.2 mW |
| slack | open: setup -25.1 ps at SS (153 endpoints, 0.86 ns in all, `slice_id[1]` into the spine capture's lane 7 clock gate); hold -3.2 ps at FF in both modes, one scan link (`u_scheduler.g_entry[3].job_q[72]` into a class map word's SI pin) |
| clocks | open: clock slew 77.4 ps at TT on 74 pins of the literal lookup's group registers (at most 60); port skew passes |
| electrical | open: slew over 0.32 ns at 68 pins at SS (24 TT, 24 FF), up to 0.379 ns |

The same command on the frozen RTL (10de348) and the clean
route of 7f0df95, with threshold swaps after routing (files of f0063c4), ended in
SIGNOFF OPEN, with 24 checks passed and nothing failed outright. Every open item stands in
`signoff/pending` with its figure.

| check | result |
|---|---|
| lock, size, placement, structure, grid, design, crossings, equiv, lvs, parasitics, corners, coverage, macros, exceptions, constrained, sdc, rtl, bench, power, routing, ir, gatesim, drc, mutants | pass |
| ir | VDD 0.35% (2.45 mV), VSS 0.22%, with ideal supplies on the 144 M6 pins of each rail; 109.5 mW, of which 97.5 mW in the macros |
| drc | 0 violations on 89 of 441 windows; 68,517 markers in the 13 rules that stock blocks break too, not judged |
| lvs | metal and vias traced to the cells' pins (ASAP7 has no LVS deck) |
| slack | open: setup -34.7 ps at SS (43 endpoints, 0.68 ns in all, engine 2's `t2_byte_q` into `hot_q`); hold -6.0 ps at SS, -1.8 ps at FF, -0.1 ps at TT, one scan link in the configuration bitmap, in both modes |
| clocks | open: clock slew 84.8 ps at TT on 59 pins of the literal lookup's group registers (at most 60); port skew passes (43.8 ps at SS) |
| electrical | open: slew over 0.32 ns at 73 pins at SS, up to 0.376 ns at scan inputs of the class map |

Before the threshold swaps the same route read -60.6 ps (86 endpoints) at
sign-off (`runs/2026-12-23-top-route-repair.rst`, `runs/2026-12-23-top-run-d.rst`).

Run K, the slice of 8c61c23 on a route that stopped with 14,059 violations,
was judged with `signoff run signoff/rex_slice.toml --only
slack,clocks,electrical --out build/signoff/rex_slice_k` (SIGNOFF PARTIAL;
the other checks were not run on it):

| check | run K (cf6489c) |
|---|---|
| slack | open: setup -28.0 ps func at SS (148 endpoints, 0.78 ns in all, `slice_id[1]` into the spine capture's lane 7 clock gate); hold -0.6 ps at FF in both modes (`spine_data[456]` into `in_data_q[456]`), SS and TT pass |
| clocks | open: clock slew 76.7 ps at 74 pins of the literal lookup's group registers (TT, at most 60); port skew passes |
| electrical | open: 92 pins over 0.32 ns at SS (47 TT, 48 FF), up to 0.40 ns |

## Top sign-off

`signoff run signoff/chemung_rex.toml --record` (run **C**) judges the top of
the frozen RTL on its repaired route, with threshold swaps after routing
(files of 3e373a7, `runs/2026-12-23-top-route-repair.rst`). Two earlier runs
are recorded in `runs/2026-12-22-top-signoff.rst`: A, on the first clean
route, failed equivalence on a fault of the flow's scan reorder, since fixed
(3f38fc7); B judged the second route without routing, drc and lvs.

Run C's power and IR checks ran while the slice's own sign-off run was in
progress, so they took the slices' power from Liberty alone (its IR read
0.30% and 0.36%). Both were run again with `--only power,ir` into a folder of
their own once the slice's run had finished; the table gives that run. The
power figure that run C wrote to `runs/signoff.csv` (17.3 mW) is the
Liberty-only one and is not used.

| check | C (3e373a7) |
|---|---|
| lock, size, structure, design, crossings, equiv, placement, bench, parasitics, corners, coverage, gatesim, grid, macros, rtl, mutants, exceptions, constrained, sdc, lvs, goals | pass |
| power | pass: 893.6 mW, each slice at the 109.5 mW of its own run |
| ir | fail: VDD 2.51% (17.6 mV) at slice 0, against 2.5%; VSS passes at 1.99% |
| routing | no violation; the check failed only on the second route's pending row, now removed |
| drc | pass: 0 violations on 932 of 4,656 windows (7,126 s); 785,994 markers in the 17 rules that stock blocks break too, not judged |
| slack | open: setup -4.1 ps func at SS (3 endpoints, 5.6 ps in all), -159.8 ps shift at SS (307 endpoints, `rst_n`); hold -4.5 SS, -22.0 TT, -49.9 FF func (`m_evt_ready` into `m_evt_data`), -88.8 SS, -65.6 TT, -52.9 FF shift (`scan_in[34]`) |
| clocks | open: port skew 53.7 ps TT, 64.5 ps FF (SS passes; at most 44.4); clock slew 77.9 ps at 5 pins (TT, at most 60) |
| electrical | open: 60 pins over 0.32 ns at SS, up to 0.53 ns (collector entries' D from the station) |
| levels | open: no run of the slice that says PASS has judged its GDS (the slice's run, in progress when C started, says OPEN) |

Run **D** (`runs/2026-12-23-top-run-d.rst`, picture `runs/images/chemung_rex_run_d.png`)
rebuilt the top from the floorplan on the slice with threshold swaps. It was
judged with `--only slack,clocks,electrical,power,ir` into a folder of its
own; drc, lvs, routing and the function checks were not run on it.

| check | D |
|---|---|
| slack | fail: setup -263.7 ps func at SS (125 endpoints, the event bus's long wires), -101.4 ps at TT; shift setup passes; hold -7.5 SS, -10.6 FF func, -57.9 SS, -18.3 TT, -10.6 FF shift |
| clocks | open: port skew 47.2 ps at SS (TT and FF pass); clock slew 79.2 ps at 8 pins (TT) |
| electrical | open: 177 pins over 0.32 ns at SS, up to 1.78 ns on the event bus's long wires |
| power | pass: 893.6 mW |
| ir | pass: VDD 1.54% (10.8 mV), VSS 1.21% |

Run **H** (`runs/2026-12-23-top-clock-corners.rst`, picture
`runs/images/chemung_rex_run_h.png`) is the flow on main: two balanced clock
trees along the spine in place of the trunk, and every wire under 200 um. It
was judged the same way as D, and drc, lvs, routing and the function checks
were not run on it. The command's FAIL came from two pending rows with
nothing left under them (func setup at TT and port skew), since removed.

| check | H |
|---|---|
| slack | open: setup -130.4 ps func at SS (160 endpoints, all `m_evt_ready` into `m_evt_data`), passes at TT and in shift; hold -1.9 SS, -0.8 TT, -10.3 FF func, -49.8 SS, -37.1 TT, -31.6 FF shift (`scan_in[32]`) |
| clocks | open: clock slew 71.9 ps at 8 pins (TT); port skew passes at every corner |
| electrical | open: 105 pins over 0.32 ns at SS, up to 0.82 ns |
| power | pass: 893.6 mW |
| ir | pass: VDD 1.54% (10.8 mV), VSS 1.21% |

Run **I** (`runs/2026-12-23-rebuild-run-i.rst`, picture
`runs/images/chemung_rex_run_i.png`) is the flow of 54ec562 rebuilt on a new
build machine, the top placed, given its tree and routed on the slice's
tree-stage views. It was judged with `--only slack,clocks,electrical`, and
with `--only slack,sdc` once more from this commit's SDCs, which count input
budgets from the registers' mean clock arrival as a number in sign-off.
Drc, lvs, routing, power, IR and the function checks were not run on it.

| check | I, reference register (54ec562) | I, mean arrival (this commit's SDC) |
|---|---|---|
| slack | setup -150.3 ps func at SS (238 endpoints, 8.96 ns in all, `m_evt_ready`); hold -13.4 SS, -1.4 TT, -7.3 FF func, -59.1 SS, -45.4 TT, -35.6 FF shift (`scan_in[32]`) | setup -80.5 ps func at SS (71 endpoints, 3.12 ns in all, `m_evt_ready`); hold -13.4 SS, -1.4 TT in both modes (`u_slice1` into the station), FF passes |
| sdc | not run | pass (23 of 23) |
| clocks | clock slew and port skew pass at every corner; the check failed only on the pending row for clock slew, since removed | not run |
| electrical | open: 93 pins over 0.32 ns at SS, up to 0.80 ns (collector entries from slice 6) | not run |

## Open items

- The slice RTL of 992bf8c has no layout past global route (run N: placed
  at +1.5 ps after the reporter's timing rework, tree stage -112.4 ps on
  `slice_id` and -69.6 ps register to register, global route -119.2 ps with
  no overflow). The anchor-to-job-FIFO path with its hold buffer, the
  engines' class map path and the `slice_id` budget come before detailed
  routing; then sign-off, views and the top on them. The top's floorplan on
  run N's tree-stage views is 1040.256 x 510.840 um; its placement failed:
  -496.8 ps after repair in the collector's 24-place FIFOs (pointers and
  counts), then detailed placement stopped on one repair buffer. The
  collector needs a timing rework before the top is laid out again. The last routed slice is run L (8c61c23); every top layout
  figure in this file is of the slice RTL of 10de348.
- The slice of 992bf8c has 95,064 cells without buffers and ties, over the
  78,000 of the size check (`signoff/pending`). The 32 slots cost about
  7,500 cells and the pool of 96 about 5,000 over 64; with 64 the lowest of
  200 flow sequences was 44.57 (`runs/2026-12-25-order-buffer-n.rst`).
- Full rate with every job matching over 49% of the payload passes on all
  200 random flow sequences tried, the lowest (sequence 78) by 0.95 bytes a
  cycle. On that sequence ingress waits for the row credits of the two
  busiest slices, whose windows are full of their own backlog.
- Long packets of mixed lengths dealt in turn fall below full rate (41.02
  bytes a cycle with lengths from 4,096 to 16,383): a slice's next long
  packet waits for rows that free at its scan rate. The specification
  (Throughput) states it; the bench judges groups of one length.
- A whole-window packet into an idle slice is taken on 256 consecutive
  cycles and scanned behind them (2,317 edges to its event), since a row
  write holds all four banks.
- The slice's worst setup after routing (run L, -25.1 ps at sign-off) is
  `slice_id` into the spine capture's lane clock gates, under the slice's
  estimated 400 ps input budget; in the top `slice_id` is tied to a constant
  at each instance. The slice's clock slew (the literal lookup's group
  registers, on leaf nets of up to 124 um) and signal slew after routing
  need a rebuild of the slice, as does any change to its budget SDC.
- The first phase of `workload` (jobs under half the payload, random flow
  hashes) gave 41.5 to 53.5 bytes a cycle over six other seeds on a0bd824
  (runs/2026-12-24-slice-throughput.rst); it was not measured again on the
  order buffering of 5dd96e7.
- The bench's runs take 93 s together at the slice (87 s at the top, CI dry
  run of 15a5d01), over the 40 s that the sign-off command advises for
  gate-level simulation and mutants; `workload` grew to 3,384 packets for
  the half-coverage sequences and the long packets.

- Top setup at SS: -80.5 ps on run I, all `m_evt_ready` into `m_evt_data`,
  through 206 ps of hold cells that the flow sized while it counted input
  budgets from a reference register with no reconvergence credit. The flow
  now takes half the clock's early-to-late spread off each side of an input
  budget (89f2b6b); in a copy of run K's tree and global-route stages the
  setup went from -170.4 to -29.7 ps, still on `m_evt_ready` through two
  hold cells. Not yet seen after routing or at sign-off.
- The slice's own inputs carry the same loss: its budget SDC, and the ones
  that `scripts/slice_budgets.py` writes, count from a reference register.
- Flat timing into the slices: -93.9 ps on run I (-68.1 on run H), the
  station's `east_data` into `in_data_q` of slices 3 and 7, where on run H
  the slice's two input hold cells took 356.6 ps; run I's slices are clocked
  about 11 ps early against the top, as its tree took the slice's tree-stage
  latency.
- Slice port budgets from flat timing are generated and not adopted. The
  generator now writes one SDC a mode from that mode's runs alone (it had
  given the scan ports their shift figures in func mode, setup -4.57 ns on
  every scan link when run H's budgets were tried). Run I's func budgets ask
  685 ps outside the slice on `spine_data` (slices 3 and 7) and -23 ps as
  its least (slice 0): by an estimate from the derates, one slice design
  held to both would have at most about 115 ps at SS for its input path and
  need about 60 ps at FF, a window about closed. The top has to narrow the
  spread between the near and the far slices before budgets are adopted;
  the slice keeps the estimated 400 ps budgets.
- Top hold: -13.4 ps at SS from `u_slice1`'s `evt_data` into the station on
  run I, whose tree took the slice's tree-stage latency (11 ps over the
  finished slice's). No cells are added after routing.
- Top scan chains: the reorder by clock leaf leaves the chains on clk at
  16,250 and 17,965 um (11,657 and 12,450 um as stitched).
- Slice timing on run L: setup -25.1 ps after threshold swaps and one hold
  miss of 3.2 ps on a scan link at FF (run I: -34.7 and 6.0 ps). Repairs that add cells need a detailed route of the changed nets alone,
  which worked at the top (the route repair stage) and failed on the slice
  after the resizer (`runs/2026-12-22-clean-route.rst`).
- The floorplan still places `s_axis_tdata[167]` on a track that meets a VSS
  via stack; the route repair stage moves it after routing on every build.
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
| `doc/` | specification, interface, integration notes, bus plan, verification notes, design review table |
| `rtl/` | SystemVerilog: `lib/` wrappers, `slice/` the slice, `top/` the top |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, rule compiler and vector generator |
| `tests/` | GDS writer test, slice budget and flat timing tests; `cases/` holds the rule sets, the vectors of the twelve bench runs, the GDS writer's LEF and KLayout technology, and the bad input for the threshold-swap stage's wire check |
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
| `make rex_slice-final` | the slice through clock tree (`-cts`), global route (`-grt`), detailed route (`-route`), fill (`-fill`), post-route repair (`-eco`) and hand-off (database, DEF, netlist, SPEF, GDS); per level, `LEVEL_ROUTE_END_ITER=N` stops the router after pass N of its schedule, `LEVEL_ROUTE_MINUTES` stops it between passes once that time is spent, `LEVEL_ROUTE_SKIP` leaves passes of the schedule out, `LEVEL_ROUTE_ROUNDS` continues a route in rounds from its saved wires (a clean route is kept as it is), `LEVEL_ROUTE_REPAIR=1` routes again the nets that the last round left in violation (moving a port among them clear of the supply vias at the edge), `LEVEL_ECO_REPAIR=0` keeps the post-route stage to extraction and reports, and `LEVEL_ECO_VT=1` adds threshold swaps made by the database (the Makefile's defaults are the settings of the recorded runs) |
| `make rex_slice-views` | the finished slice's abstract and its timing views, one corner a session (`rex_slice-views-4_cts`: the same from the slice's tree stage) |
| `make chemung_rex-views` | the finished top's abstract and its timing views, one corner a session |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` (doc/integration.rst) |
| `make chemung_rex-place` | the top through placement, with the finished slice's views (`TOP_SLICE_VIEWS=4_cts`: the top's stages up to fill take the slice's tree-stage views, and its post-route and final stages the finished slice's) |
| `make LEVEL-cts`, `-grt`, `-route`, `-fill`, `-eco`, `-final` | the later stages of a level, each from the database of the one before (fill after detailed route; `-eco` repairs timing on the routed database) |
| `make scan-shift` | shifts a pattern through every chain of both finished levels |
| `make reset-xcheck` | four-state reset of the finished top with its slices, no control output unknown |
| `make latency` | ingress and event latency of every slice in simulation of the final netlists |
| `make bus-report` | stations, repeaters and routed layers of every spine bus, for the bus plan |
| `make flat-timing` | the top timed with the slice netlists and their parasitics, against each level's sign-off, and the slice's port budgets from the same reading (a budget SDC for each mode, from that mode's runs alone, and the same figures as sign-off limits, in `build/flow/flat_timing/`) |
| `make -k signoff` | both levels to GDS, `signoff run` at each level and every project check (hours, outside CI) |
| `python3 -m model.gen_vectors` | rewrites the bench vectors in `tests/cases/` |
| `python3 scripts/match_sweep.py --first 0 --count 200 --jobs 8` | outside CI: full rate with every job matching over many random flow sequences, on the bench built from this checkout's RTL with Verilator; exits 1 on any sequence below 44.5 bytes a cycle (about 15 minutes at 8 jobs) |
