Slice throughput: paced retirement and a match pool (run J)
===========================================================

Two throughput figures of the specification (Prefilter, Throughput) were
missed in RTL simulation of 10de348, and the bench had no run that showed
either. Both causes are in the slice, so the slice was changed after freeze
(a0bd824, then c468336, 2f3ad20 and 8c61c23 for timing and size) and laid
out again from synthesis. Neither level has a routed layout of the changed
RTL yet, and the top was not laid out again.

Scan rate of one slice
----------------------

A row write takes all four window banks for its cycle, and the prefilter's
word queue (four entries, 16 bytes each) rides out about eight cycles
without a fetch. A packet's rows are held until its scan ends, so they retire
together, one a cycle, and with a full window the top refills them with a beat
every cycle. For each row of such a refill the prefilter lost its fetch and a
cycle: 8 / (1 + 8/64) = 7.1 bytes a cycle.

Rows now retire at most every other cycle (``credit_row`` registered last
cycle blocks the next retirement). A slice that waits for row credits then
gets its beats no closer than every other cycle, and the prefilter fetches in
the cycle between. A burst from credits that the top has saved up can still
come every cycle, at most the 256 rows of a window.

Full rate with matching jobs
----------------------------

The reporter held one match a slot and took a younger packet's second match
only once that packet was the head, so the engine kept the result and took
no new job. With several matches a packet the engines sat on results. Older
matches of a slot now wait in a pool of 32 entries shared by every slot, one
linked list a slot in arrival order; the slot's latest match stays held, so
the last flag is set as before. The head's list drains one match a cycle
into the event FIFO, and the head completes only with its list empty.
Other slots use the pool only while two entries are free, so the last entry
is kept for the head and its list always drains. Engines wait only without
that room.

With 16 entries the long runs below gave 45.3 to 47.8 bytes a cycle, so 32
were taken.

Bench runs
----------

The bench already has its twelve runs, so each test is a second phase of an
existing run, from a marker packet:

- ``repeat``: 32 random 1,500-byte packets on slice 0, beats sent at the
  first row credit, ``FIGURE scan_bytes_per_cycle`` once 12 packets have
  refilled the window, failing below 7.75;
- ``workload``: 600 packets of 64 to 1,518 random bytes on random flows,
  with the fragments of 16 rules (``tests/cases/rules/match.rules``, each
  confirming exactly 40 bytes) ending 40 to 80 bytes in and then every 80 to
  120 bytes, so every job matches and jobs cover 39.7% of the payload;
  ``FIGURE match_bytes_per_cycle`` once 180 packets have refilled every
  window, failing below 44.5.

.. list-table::
   :header-rows: 1

   * - figure
     - 10de348
     - a0bd824
     - c468336
   * - ``scan_bytes_per_cycle`` (at least 7.75)
     - 7.18, fails
     - 7.98
     - 7.98
   * - ``match_bytes_per_cycle`` (at least 44.5)
     - 32.15, fails
     - 46.89
     - 46.84
   * - ``payload_bytes_per_cycle`` (workload, first phase)
     - 44.84
     - 46.90
     - 46.90
   * - ``repeat_bytes_per_cycle`` (first phase)
     - 6.67
     - 7.40
     - 7.40

A shorter second phase of 200 packets gave 37.94 on a0bd824 and failed:
with every window able to hold 16 KB, a phase shorter than the block's
buffering measures how the windows fill and not the rate, hence 600 packets
and the 180 that are skipped. The figure still depends on the packet
sequence. The same generator with other seeds, run outside the bench:

.. list-table::
   :header-rows: 1

   * - packets in the second phase
     - 10de348
     - a0bd824 (16 entries)
     - a0bd824 (32 entries)
     - c468336
   * - 1,500, four seeds, 20% to 80% of the phase
     - 31.0 to 35.1
     - 45.3 to 47.8
     - 48.5 to 50.0
     -
   * - 1,500, the same four seeds, the bench's window
     -
     -
     -
     - 48.98 to 49.66
   * - 600, three seeds, the bench's window
     -
     -
     - 44.42, 46.13, 44.90
     -

One of the 600-packet seeds is below 44.5 on a0bd824; over 1,500 packets
every seed passes with 4 bytes a cycle to spare. The first phase of the
workload, which gives the goal figure, spreads from 41.5 to 53.5 over six
other seeds on the same RTL, so full rate with random flow hashes rests on
the sequence of flows as much as on the slice. This was not looked into
further.

The slice-level and top-level function checks of CI (``signoff run --only
lock,design,bench,mutants,coverage``) pass on c468336; the runs take 45 to
50 s together against the 40 s that the command advises.

Timing of the pool
------------------

The first clock tree of a0bd824 did not finish its setup repair in 70
minutes and was stopped, and two later versions were judged the same way:
a copy of the tree stage up to its repair (placement, tree, scan reorder,
constraints), with the violating endpoints counted. Slack is at SS with
propagated clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells without buffers and ties
     - WNS before repair
     - TNS
     - endpoints below 0
     - worst
   * - a0bd824
     - 74,670
     - -246.4 ps
     - -185.3 ns
     - 2,965
     - pool clock gate enables, from ``pool_valid_q`` through the free search
       and the grant
   * - c468336
     - 78,015 (over 78,000)
     - -307.9 ps
     - -369.6 ns
     - 3,344
     - event FIFO clock gate enables, from an engine's ``slot_q`` through the
       head-first grant and the direct send
   * - 8c61c23
     - 75,506
     - -256.9 ps
     - -113.0 ns
     - 2,857
     - engines' line clock gates, as before the change; the reporter's worst
       is -87.6 ps (``pool_next_q``), the pool data -42.9 ps

c468336 chose the free entry a cycle ahead into a register and looked up
each engine's held match beside the grant; the lookups took the slice over
its cell limit and 2f3ad20 took them out again. 8c61c23 sends every held
match through the pool, so the event FIFO is written from registers alone,
and grants the lowest engine again, with the last pool entry kept for the
head. A first version of c468336 opened the offered entry's clock gate with
no entry offered, when the pointer can name a queued match; ``workload``
and ``order`` then failed with events that were not expected.

Run J, the slice of 8c61c23
---------------------------

Synthesis: 82,657 cells, 75,506 without buffers and ties (at most 78,000),
15,662 flops. The outline at 56% grew from 207.792 x 207.360 um to
215.136 x 207.360 um (the floorplan's own estimate of utilization, 54.0%). Placement took 760 s at 8 threads.

Placement read setup +0.71 ps, TNS 0, with 28.7% LVT, 66.3% RVT and 4.9%
SLVT cells. The tree stage took 3,207 s at 8 threads (715 s on run I's
slice), nearly all of it in setup repair, and ended at:

.. code-block:: text

   worst slack max -75.20
   worst slack min 12.96
   tns max -6594.11
   Startpoint: slice_id[1] (input port clocked by clk)
   Endpoint: u_ingress.g_lane[7].u_data_gate.u_icg
   Startpoint: g_engine[1].u_engine.pos_q[7]$_DFFE_PP_
   Endpoint: g_engine[1].u_engine.u_line_gate.u_icg     -42.6

Run I's slice read +5.1 ps and +10.8 ps there. The two worst paths end at
clock gates that the change does not touch (the spine capture's lane gates,
from the slice's own estimated port budget, and an engine's line gate); the
reporter is no longer among the worst. Global route was started and ended
by the session's stop.

Run K, the slice of 8c61c23 routed
----------------------------------

Run K continues from run J's tree-stage database (files of cf6489c; synthesis,
floorplan, placement and the tree are run J's, since their inputs did not
change).

Global route with the M4 to M6 adjustment of 0.2 ended its 50 congestion
passes with 27 overflows (M5 15, M4 4, M2 3, M6 3, M3 2) in six gcells at the
lower left corner of window bank 1 (x 68.97 to 70.11 um, y 12.54 to
14.25 um), on the low read-data bits of all four banks, while M4 to M6
carried 33 to 39%. No cell stands within the macro halo there. Two copies of
the stage were then run side by side at 4 threads, one with M4 to M6 at 0.1
and one with 0.05 on M4 to M6 and 0.4 on M3; both routed with no overflow
in their first pass, and the first, the smaller change, was kept
(cf6489c) and copied into the build as the stage's result:

.. code-block:: text

   M4 32.24%, M5 32.91%, M6 27.54%, total 37.60%, overflow 0
   worst slack max -49.46      (evt_credit into u_reporter.credits_q[3])
   worst slack min 1.92
   tns max -774.19
   cells: L 29.2%, R 64.2%, SL 6.5%

Detailed route (12 threads, passes 1 and 2 left out, 150-minute budget):

.. code-block:: text

   route: pass 0, 52828 violations, 3540 s
   route: pass 3, 14059 violations, 5706 s
   route: stopped before pass 4, at 154 of 150 minutes
   route: 14059 violations at the end

The router peaked at 40.1 GB. Run I's slice took 1,311 s and 2,297 s for the
same two passes (43,450 and 10,503 violations) and was clean after pass 8.
The violations left are spread over the whole slice (no 20 um square holds
more than 663), by layer M2 4,058, M3 2,264, M4 2,844, M5 2,334, M6 820 and
1,708 on vias; by type 4,658 end-of-line keep-outs, 3,272 shorts, 3,141
metal spacing, 1,574 cut spacing. The two passes took 2.7 and 2.5 times as long as on run
I. Two causes are open and neither was checked: the lower M4 to M6
adjustment, which lets global route fill those layers closer to their
capacity (M4 and M5 hold about a third of the violations), or a slower
machine, since the top's route started after it with unchanged settings
took 1,783 s for its pass 0 (16,987 violations), against 751 s and 1,206 s
in earlier records.

Fill, extraction, threshold swaps and the final stage followed on that
route, shorts included, so these figures are not of a clean layout:

.. code-block:: text

   after routing: setup -39.1 ps, TNS -4368.4 ps, hold -3.5 ps
   after swaps:   setup -32.7 ps, TNS -795.7 ps, hold 0.3 ps
   final stage:   setup -32.71 ps (slice_id[1] into the lane 7 data gate
                  of the spine capture), TNS -795.72 ps, hold -3.38 ps
                  (ingress data into window bank 3)
   cells: L 26.5%, R 67.5%, SL 6.0% (fill included)
   view latency: slow 415.5 ps, typical 314.0 ps, fast 257.2 ps
                 (tree-stage views 426.6, 322.1, 263.1 ps)

The worst setup paths end at the spine capture's lane clock gates from
``slice_id``, whose input budget is the slice's estimate for every port
(400 ps); in the top ``slice_id`` is tied to a constant at each instance.
The layout is in ``runs/images/rex_slice_run_k.png``.

``signoff run signoff/rex_slice.toml --only slack,clocks,electrical --out
build/signoff/rex_slice_k`` on it (SIGNOFF PARTIAL, 1,851 s, the clock
check's slowest part), run beside the top's detailed route:

.. code-block:: text

   OPEN  slack        33 of 36 items passed
         setup/func/SS: -0.028048 ns, slice_id[1] to
         u_ingress.g_lane[7].u_data_gate.u_icg/ENA; 148 of 32789 endpoints
         miss, by 0.7795 ns in all
         hold/func/FF, hold/shift/FF: -0.000622 ns, spine_data[456] to
         u_ingress.in_data_q[456]
   OPEN  clocks       8 of 10 items passed
         slew/*/TT: 76.733 ps (at most 60), 74 of 15662 pins over;
         port skew 34.6 ps at SS (at most 44.4)
   OPEN  electrical   7 of 13 items passed
         slew/*/SS: 92 pins over, worst 0.4007 ns (at most 0.32)


The top was placed, given its tree and globally routed on the new slice's
tree-stage views (place 1,496 s, tree 2,721 s, global route 1,225 s, at 4
threads): no overflow, setup -170.4 ps (``m_evt_ready`` into ``m_evt_data``,
as on run I), TNS -6.57 ns, hold -19.9 ps. Its detailed route (12 threads)
was in its second pass when the session stopped, and no top figure of it
is in the README.

Not done
--------

- No clean routed layout of the changed RTL, at either level; full
  sign-off, flat timing, latency, scan shift and the reset X check were not
  run on it. The routed databases and figures of run I (slice RTL of
  10de348) are the last complete ones.
- The top on the wider slice reached global route only.
