Long packets and order buffering (run N)
========================================

Two more throughput cases fell short on the RTL of e0f7214 (the slice of run
M). The RTL was changed after freeze again (5dd96e7), the bench's
``workload`` and ``repeat`` runs gained checks for both, and the slice was
laid out again from synthesis (run N). This record holds the measurements
and the variants that were tried; the layout figures are added as its stages
finish.

Long packets dealt to the slices in turn
----------------------------------------

Packets of one length, dealt to slices 0 to 7 in turn, ``tvalid`` high
throughout, rate at the port over the steady part of the run:

.. list-table::
   :header-rows: 1

   * - packet length
     - e0f7214
     - 5dd96e7
   * - 4,096 bytes
     - 40.16
     - 60.54
   * - 9,000 bytes
     - 35.16
     - 56.83
   * - 16,383 bytes
     - 33.71
     - 52.64

On e0f7214 the top held at most 16 row credits a slice, and the slice gave
back its other free rows at most every other cycle. A long packet used the 16
credits and those that came back meanwhile, about 27 beats, and every later
beat waited for a credit that came every other cycle: 32 bytes a cycle, with
ingress waiting behind it. 5dd96e7 goes back to the scheme of ae0af2b: the
top holds all 256 row credits, a row retires at most every other cycle and
its credit goes back at once. The prefilter keeps the eight-word queue of
903b9fb (16 cycles of scan), which covers the runs of beats that a returning
packet credit lets go. The slice's scan at its first credit, one slice, no
jobs: 8.00 bytes a cycle with packets of 512, 1,024, 2,048 and 4,096 bytes,
7.98 with 1,500 bytes (8.00, 8.00, 7.98, 8.00 and 8.00 on e0f7214). An idle
slice takes a whole-window packet on 256 consecutive cycles (481 cycles on
e0f7214) and scans it behind them: 2,317 edges from its first beat to its
event.

A trial with lengths drawn at random from 4,096 to 16,383 bytes, dealt in
turn, gave 41.02 bytes a cycle on 5dd96e7's sizes: when a slice's next packet
is longer than the rows it has freed since its last one, ingress waits for
the rest at the slice's scan rate. The specification (Throughput) states it
as a limit; the bench judges groups of one length each.

Full rate with every job matching over 49% of the payload
---------------------------------------------------------

Half-coverage matching traffic (``match_sequence`` of ``model.gen_vectors``:
1,500 packets of 64 to 1,518 bytes with random flow hashes, 16 rules whose
40-byte jobs all match, a fragment ending 40 to 80 bytes in and then every 70
to 90 bytes) was run over sequences 0 to 199, rate at the port from packet
180 to 22 before the end. The figures were taken with a scratch copy of the
bench's build and are repeated by ``scripts/match_sweep.py``, which was added
for this; on 5dd96e7's RTL it gives sequence 78 at 45.45, as the scratch run
did.

.. list-table::
   :header-rows: 1

   * - RTL (slots, pool, collector places a slice)
     - lowest of 200
     - below 44.5
     - median
   * - e0f7214 (16, 64, 8)
     - 42.64 (sequence 38)
     - 11
     - 47.14
   * - 5dd96e7 (32, 96, 24)
     - 45.45 (sequence 78)
     - 0
     - 51.80

A monitor in the scratch bench counted, on e0f7214 over 200 sequences of
the other numbering, ingress waiting for a packet credit in 8 to 21% of the
cycles, and a slice's event credits at zero in 32 to 84% of them: a slice's 16 slots filled with finished packets whose events
waited for an older packet in a busier slice, and ingress, which deals in
order, then waited with the first beat of that slice's next packet. A
slice's lead over the busiest one has to be kept somewhere: the packets in
slots, their matches in the pool, their events in the collector.

Variants, all with the row credits of 5dd96e7 (sequences 0 to 199 unless
said; cells without buffers and ties from a scratch synthesis):

.. list-table::
   :header-rows: 1

   * - slots, pool, collector
     - lowest
     - median
     - slice cells
     - top cells
   * - 16, 64, 8
     - 44.35 (40 sequences of another numbering), 2 below 44.5
     - 47.64
     -
     -
   * - 16, 64, 32
     - 44.61 (200 of the other numbering)
     - 49.37
     -
     - 
   * - 32, 64, 8
     - 44.33, 2 below 44.5
     - 48.80
     -
     -
   * - 32, 64, 16
     - 44.51
     - 49.38
     -
     - 35,713
   * - 32, 64, 24
     - 44.57
     - 50.08
     - about 88,400
     -
   * - 32, 64, 32
     - 44.71
     - 50.63
     - 88,409
     - 53,955
   * - 32, 64, 64
     - 45.62
     - 52.00
     -
     -
   * - 32, 96, 24 (kept)
     - 45.45
     - 51.80
     - 93,363
     - 43,912
   * - 32, 128, 8
     - 45.87
     - 52.50
     - about 97,000
     -
   * - 32, 128, 32
     - 46.26
     - 52.85
     - 96,884
     -

With 16 slots, a pool of 128 and a collector of 32, the pool never filled and the engines never
waited, yet ingress still waited for packet credits, so the slots were the
first limit. With 32 slots and a pool of 64, engines waited for the pool in
the worst sequences. On the worst sequence of the kept sizes (78) ingress
waits for the row credits of the two busiest slices, whose windows hold
their own backlog: the 16 KB window, not the order buffering, is the limit
there. The kept sizes put the collector at 24 places, which keeps the top
under its cell limit (43,912 against 48,000), and the pool at 96, which
gives a margin of about 1 byte a cycle on the worst sequence.

The bench's ``workload`` second phase is now sequences 38, 165 and 176, 1,000
packets each:

.. list-table::
   :header-rows: 1

   * - figure
     - e0f7214
     - 5dd96e7
   * - ``match_sequence1_bytes_per_cycle`` (38)
     - 41.99
     - 46.85
   * - ``match_sequence2_bytes_per_cycle`` (165)
     - 44.26
     - 52.16
   * - ``match_sequence3_bytes_per_cycle`` (176)
     - 42.78
     - 47.39
   * - ``long4096_bytes_per_cycle``
     - 40.16
     - 56.79
   * - ``long16383_bytes_per_cycle``
     - 33.71
     - 50.63
   * - ``payload_bytes_per_cycle`` (first phase)
     - 50.54
     - 60.97
   * - ``scan_window_beat_edges`` (``repeat``)
     - 481
     - 255

On e0f7214 the two runs fail on those six checks; on 5dd96e7 all twelve runs
pass (the scratch build of the bench with the same command as the sweep).
``hold``'s second phase gives 28.43 bytes a cycle (15.38 with 16 slots), still
under full rate and still open (design review S3).

Size
----

Slice synthesis of 5dd96e7: 93,363 cells without buffers and ties (102,198
in all), against 78,000 at most and 80,929 on f774569; its outline at 56% is
226.800 x 224.640 um (216.864 x 216.000 on f774569). The 16 more slots cost
about 7,500 cells, mostly in the reads of the slot table by the prefilter,
the engines and the reporter; the 32 more pool entries about 5,000. The top
of 5dd96e7 has 43,912 (25,142 on f774569), 18,770 more, nearly all of them the
16 more collector places of each slice. The size row in ``signoff/pending``
states it.

Noticed
-------

- The packet credit ready flag at ingress read bits 4:1 of a six-bit count;
  fixed in 5dd96e7 before any run of it (only counts of 32 and 33 were
  affected, and they only delayed a ready by a cycle).
- ``scripts/asap7_icg.v``, the clock gate model of the netlist simulations,
  writes its latch with a non-blocking assignment; in a Verilator build of
  the RTL bench its gated clocks never pulsed and no event left the block.
  ``scripts/match_sweep.py`` writes its own blocking latch model. The netlist
  simulations that use the first model were not run again.

Layout
------

Run N, files of 5dd96e7, ``make rex_slice-place THREADS=8`` (synthesis 182
s, floorplan 26 s, power grid 135 s, scan 134 s, placement 1,451 s):

- outline 226.800 x 224.640 um, 53.8% of it in cells and macros before
  placement; design area 28,604 um2 placed (26,253 in run M)
- after placement repair: setup -68.2 ps at SS, TNS -180 ns, 4,893 endpoints
  (run M: +0.9 ps, TNS 0); 7.6% SLVT

The failing endpoints by register, from the placed database with estimated
wires (4,893 in all): 3,408 pool entries' match registers (-67.3 ps at
worst), 647 of the pool's next pointers, 224 list first pointers, 188 event
FIFO entries (-67.1 ps), 59 of the engines' one-hot class registers
(-68.2 ps, the class map path of run M's tree stage) and under 300 others.
The worst pool and event paths start at the reporter's head pointer: its
bits select the head's list, held match and slot fields from 32 slots, and
the pool entry that a take writes depends on whether the result is the
head's. The 32-slot reads by head and the 96-entry pool write need a timing
rework of the reporter before the tree stage; the tree stage was started and
stopped.

Reporter timing rework (992bf8c)
--------------------------------

The head's list and held flags are read through a one-hot head register; a
push registers its kind, the one-hot slot and the drained entry, and the
event is built from those registers in the next cycle and written into the
FIFO at the edge after; a match that moves into the pool waits a cycle in a
register before its entry is written. All twelve bench runs pass, with
``match_sequence1`` to ``3`` at 46.90, 52.15 and 47.38, ``hold_short`` at
28.40 and ``scan_window_edges`` at 2,318 (one edge more).

Synthesis: 95,064 cells without buffers and ties (104,175 in all, 21,068
flops), outline 227.664 x 224.640 um. Placement (8 threads, 1,125 s): 842
failing endpoints before repair (5,925 on 5dd96e7), the worst -225.7 ps on an
engine's one-hot class register; after repair setup +1.5 ps, TNS 0, design
area 28,687 um2, 6.9% SLVT. The tree stage runs from this placement.

Picture of the placement (992bf8c), scaled from the flow's report:
``runs/images/rex_slice_run_n_place.png``.

``python3 scripts/match_sweep.py --first 0 --count 200 --jobs 3`` on the RTL
of 992bf8c: 200 of 200 sequences pass, lowest 45.45 (sequence 78), median
51.81, highest 56.24 bytes a cycle; sequences 89, 151 and 179 each hold one
job of another rule found in their random bytes, and are run as they are.
The same script on the RTL of e0f7214, sequence 38 alone: 42.64, bench
failure, exit 1.

Clock tree (992bf8c, 8 threads, 2,114 s): setup -112.4 ps at SS, TNS -5.2 ns,
on ``slice_id[2]`` into the spine capture's lane clock gates under the
slice's 400 ps input budget (a constant at each instance in the top); hold
+9.5 ps with 11,274 hold buffers; design area 30,500 um2, 7.9% SLVT. A timing
run on the tree-stage database with estimated wires (4 threads) gives the
worst register-to-register path -69.6 ps (the prefilter's scan pointer into
the scheduler's live-row count) and failing endpoints mostly in the engines'
one-hot class registers (56, -65.7 ps at worst), the scheduler's job FIFO
entries (85, -58.9 ps) and the literal lookup's group flags (32, -41.8 ps).
Timing views of the tree stage were written one corner a session (104, 104
and 103 s).

Global route (992bf8c, 8 threads, 3,670 s): no overflow (39.4% of the
resources, M3 the fullest at 55.9%); 1,481 failing endpoints before repair
(-131.4 ps); after setup and hold repair setup -119.2 ps at SS, TNS -7.9 ns,
hold -3.4 ps, design area 30,205 um2, 8.9% SLVT. The worst path runs from
the literal lookup's ``hit_anchor`` register through the window-start
subtraction into a job FIFO entry of the scheduler, and 121 ps of it is a
hold buffer (HB4) that the repair put on that path; the slice_id inputs into
the lane clock gates read -63.9 ps at the end of the repair. Detailed
routing was not started: with setup this far off, the rule is to fix the
cause first. Next: the hold buffer on the anchor path (a hold miss there at
the fast corner against a setup miss at the slow one), the window-start
subtraction ahead of the job FIFO, and the slice_id budget.

Top on run N's tree-stage views (4 threads): floorplan 1040.256 x 510.840
um (997.056 x 493.560 on run M's slice).

Top placement on run N's tree-stage views (files of 338abab, 4 threads):
before repair -860.7 ps at SS over 587 endpoints, the worst in the
collector's FIFO pointers and counts (``store_write``, ``store_count``);
after repair -496.8 ps, TNS -152.8 ns, 470 endpoints, and detailed placement
then failed on one repair buffer (DPL-0036, ``wire52369``), so the stage
wrote no database. The collector of 24 places a slice holds 8 x 23 x 64
store registers, about 11,800 more than the 8 places of f774569, and the
reads of its 23-entry stores and their counts need the kind of timing
rework that the slice's reporter had, and room in the spine, before the top
can be placed.
