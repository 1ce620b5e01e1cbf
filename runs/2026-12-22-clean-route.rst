Slice at 56% with a clean route, top on the slice's tree-stage views
=====================================================================

Every result below was rebuilt from an empty ``build/`` on a new machine
(15 cores, 47 GB), from the committed files named at each step. The slice
ran at 8 threads to its tree, then at 12 for its route; the top ran at 3 to
6 threads beside it and at 10 for its route.

Slice outline at 56%
--------------------

The outline is sized from the synthesized cells (flops counted as scan
flops) and the macros. Taps, port buffers and placement repair add 6% to the
cells, and the height snaps to the macro pitch of 8.64 um, so the first
placement at the old rule came to 56.5% (e48b925's parent files). The
floorplan now counts that growth and sets the width from the snapped height
(e48b925):

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - core (um2)
     - placed utilization
   * - before (15bdb84)
     - 204.3 x 207.4
     - 42,150
     - 56.9%
   * - first try of the new rule
     - 205.632 x 207.360
     - 42,418
     - 56.5%
   * - e48b925
     - 207.792 x 207.360
     - 42,863
     - 55.9%

The die is 43,088 um2. Placement met setup with +9.4 ps (TNS 0), and the
floorplan check passes (utilization 0.559, 9 macros in R0 and MY, 670 spine
pins on M5, 4 chains of 3,533 to 3,534 flops).

Slice tree and global route
---------------------------

The tree stage (461 s) ended at setup +5.1 ps and hold +10.8 ps, 59% of the
core. Its reorder took the four chains from 5,605 to 7,391 um to 14,018 to
20,926 um, with about 490 leaf changes a chain. Global route (1,167 s, 2,545
before) had no overflow at 41.2% (M2 48.6%, M3 57.8%); repair left setup at
-1.6 ps and hold at +2.0 ps. Cells by threshold: LVT 30.7%, RVT 59.2%, SLVT
10.1%.

Slice detailed route, stepped
-----------------------------

The route stage now steps the router through its pass schedule and can stop
between passes with its wires kept (ec0291c). A first run with the whole
schedule would have spent its 150 minutes on the schedule's three full
passes, each of which rips up every window. The stage now leaves out the
second and third (``rex_slice_ROUTE_SKIP = 1 2``, df1e989) and goes on to
the passes around violations. At 12 threads:

.. code-block:: text

   route: pass 0, 43450 violations, 1311 s
   route: pass 3, 10503 violations, 2297 s
   route: pass 4, 244 violations, 1250 s
   route: pass 5, 7 violations, 201 s
   route: pass 6, 3 violations, 11 s
   route: pass 7, 3 violations, 12 s
   route: pass 8, 0 violations, 44 s
   route: 0 violations at the end

The route took 89 minutes, with 845,614 um of wire, 1,150,920 vias and no
antenna violation in the router's own check. The router peaked at 36.7 GB.

Post-route repair
-----------------

Extraction of the clean route read setup -60.6 ps and hold -6.0 ps. Three
repairs failed:

- The full repair (``ECO_REPAIR=1``) stopped in ``repair_timing`` with
  RSZ-0074: buffering rebuilds a net's tree from global routes, which the
  database read from disk does not match.
- With buffering left out it sized 120 cells and added 4 hold buffers, which
  took setup to +0.16 ps, but the detailed route of the whole slice that
  follows ran out of memory (41.6 GB at 8 threads, killed by the kernel).
- Threshold swaps alone, with every other resize undone, crashed in the
  global router's callback on the first swap (``GlobalRouter::addDirtyNet``).
  With the router's incremental mode opened the swaps went through, 226 in
  three rounds, and setup came to -34.0 ps:

  .. code-block:: text

     routed: setup -60.6 ps, hold -6.0 ps
     round 1: threshold swaps kept 201, other resizes undone 65, setup -39.4 ps
     round 2: threshold swaps kept 22, other resizes undone 54, setup -34.0 ps
     round 3: threshold swaps kept 3, other resizes undone 52, setup -34.0 ps

  But the 780 nets on swapped cells had lost their wires, whether or not
  that mode was closed. Sign-off found them with no parasitics and was
  stopped; a check of the wire count, added then, stopped the next try.

Direct swaps of a cell's master by the database keep every wire, in a
scratch session on the filled database, while the resizer's swaps go through
the global router's callback, which drops the nets' wires. A repair that
chooses its swaps in one session and applies them by the database in a fresh
one was not written in this session. The sign-off below therefore stands on
the route as routed (``rex_slice_ECO_REPAIR = 0``), with setup at -60.6 ps and
hold at -6.0 ps in the flow's own extraction. The full repair keeps the
sizing-only setting that got it past RSZ-0074.

Top
---

The top ran on the slice's tree-stage views (``TOP_SLICE_VIEWS=4_cts``,
b36506c), whose abstract blocks M1 to M6 over the whole slice as the routed
slice's does (its obstructions end 0.48 um short of the north edge). The
tree-stage views give the slice's registers a mean clock latency of 436.8 ps
at SS and 268.8 ps at FF; the routed slice's are 425.7 and 262.3 ps.

Changes read from the paths of this session's tree stages:

- The station's event registers for columns 0 and 1 no longer join the
  collector's region by their loads (dab13a4).
- The global-route stage estimates clock wires on M5, as the tree stage
  balanced them (dab13a4).
- The reorder by clock leaf split a leaf wherever its flops lay more than
  30 um apart, which left the chains on clk at 28,925 and 83,411 um: a leaf
  lies on both legs of its U chain, close in place but far apart along the
  chain. It now splits a leaf where the chain's next flop on it comes more
  than 16 flops later, which gave 16,312 and 17,905 um (11,728 and 12,538 um
  as stitched) with 1,341 and 1,421 leaf changes (df1e989).
- With the credit registers still in the east region, the credit to slice 4
  missed setup by 126 ps after the tree. Placed freely (779b67a), the credit
  to slice 0 still missed by 141 ps, with about 540 ps of its path outside
  the slice against the slice's 400 ps budget. The credits of columns 0 and
  1 now pass the mid-die station (b7313e0, top bench 16 of 16, coverage and
  mutants passing).

Stages of the frozen RTL (b7313e0, flow files of e432b80):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - notes
   * - placement
     - +10.0
     - 0
     - not judged
     - 8,534 gates joined the east region by their loads
   * - clock tree
     - -141.5
     - -12,813
     - -17.1
     - ``skid_read`` into ``drain_count``, ``m_evt_ready`` into ``m_evt_data``
   * - global route
     - -150.8
     - -13,608
     - -30.2
     - no overflow; 7.7% SLVT

The input ``m_evt_ready`` reaches the collector's ``m_evt_data`` registers
through an ``HB4xp67`` of 158 ps, which the tree stage's hold repair put
there, because those port registers are clocked after the mean and the
input's minimum delay is 0.

The first detailed route of this top (10 threads) ended its first pass with
15,801 violations in 1,288 s. Its second pass was 20% through when the
kernel killed it for memory at 24.5 GB, as the slice's sign-off ran beside
it. A memory guard of this session had earlier killed the top's power grid
stage for the slice's route, and cost the top half an hour.

A second route of this top (8 threads, ``chemung_rex_ROUTE_END_ITER=0``,
flow files of 7f0df95) stopped after the first pass with the same 15,801
violations (1,268 s) and went on to fill, extraction and hand-off with the
routed slice's views. The flow's own report after extraction: setup
-113.7 ps (TNS -12,444 ps), hold -34.5 ps. Its GDS has 233 cells; the
flipped slices now stand on their rows, since the GDS writer reads the
slice's LEF by its whole path.

Checks on the final netlists
----------------------------

On the frozen top (route cut after its first pass) with the clean slice:

.. code-block:: text

   latency.py:      8 passed, 0 failed (ingress 3 and 4, event 3 and 2)
   reset_xcheck.py: 0 passed, 64 failed: m_evt_valid=x from 64 to 127 cycles after reset
   scan_shift.py:   rex_slice 4 chains, 4 passed, 0 failed (slice alone)

The reset check passed on the previous RTL. The only RTL change since is
the station's event credit registers, and the cause of the unknown
``m_evt_valid`` was not traced in this session. The top's scan shift was not
run.

Slice sign-off
--------------

``signoff run signoff/rex_slice.toml --record`` on the clean route (files of
7f0df95) ended in SIGNOFF FAIL with 21 checks passed. Routing, DRC and LVS
found nothing, and failed only on the pending rows left from the cut route:

.. code-block:: text

   FAIL  routing      6 of 7: nothing fails under the pending row rex_slice:routing
   FAIL  drc          3 of 4: nothing fails under the pending row rex_slice:drc
           note: the deck ran on 89 of the die's 441 windows
           note: 68517 markers lie in 13 rules that stock blocks break too, and are not judged
   FAIL  lvs          7 of 8: nothing fails under the pending row rex_slice:lvs
   fail setup/func/SS: -0.060597 ns, g_engine[2].u_engine.t2_byte_q[2] QN to g_engine[2].u_engine.hot_q[13] D; 86 endpoints
   fail hold/func/SS: -0.006024 ns, u_config.tbl_stage_q[62] QN to u_config.g_bitmap[2].g_word[0].word_q[14] SI; 1 endpoint
   fail slew/func/TT (clocks): 84.822 ps, u_prefilter.u_lookup.g_group[2].group_q[208] CLK; 59 of 14135 pins
   fail slew/func/SS (electrical): 73 pins over; worst u_class_map.g_word[76].word_q[29] SI 0.3763 ns

IR drop is 0.35% on VDD and 0.22% on VSS, at 109.5 mW. The earlier sign-off
run of this session (files of e432b80) read the same timing but found about
15,000 corner spacing errors, as the post-route stage had written its
database after extraction and lost the router's patches; it was stopped
before drc.

Not run this session: the top's sign-off, flat timing and slice budgets of
the frozen design, and the top's scan shift.
