Run P: rows of a closed packet retire behind its scan
====================================================

Long packets of mixed lengths dealt to the slices in turn fell below full
rate. The retire point stopped at the first byte of the packet under scan
until the prefilter had scanned it to its last byte, so not one row of a
closed packet retired while it was scanned. With packets dealt in turn a
slice's next packet comes about eight packets later; when it was longer
than the rows freed since the last one, its beats waited for the whole scan
of the packet before it, and a beat that waits for a row credit holds back
every beat behind it at the port. Packets of one length hid this, since each
fits in the rows that the one before it frees.

Change
------

05c4224: the prefilter counts the next word to scan of the packet under scan
and keeps, with it, the rows before that word less the longest reverse span,
clipped to the packet, the hold that groups already carry. An open packet
still holds its rows from its first byte, since row credits come back only
for rows of closed packets. The two compares (slot base against the retire
row, and against the retire row less the held rows) are formed beside the
slot select, which then picks one by the slot's closed flag.

Bench
-----

The workload run gained a fourth phase: 160 packets of random bytes whose
lengths are drawn from 4,096 to 16,383, dealt to the slices in turn, judged
from the seventeenth to the last against 44.5 bytes a cycle
(``signoff run --only bench``):

.. list-table::
   :header-rows: 1

   * - figure
     - RTL of 1a1e8a8, bench of 05c4224
     - 05c4224
   * - ``long_mixed_bytes_per_cycle``
     - 40.37 (the run fails)
     - 47.01
   * - ``long4096_bytes_per_cycle``
     - 56.79
     - 56.79
   * - ``long16383_bytes_per_cycle``
     - 51.06 (50.63 with the window that ended one packet short)
     - 56.28
   * - ``match_sequence1..3``, ``match_bytes_per_cycle``
     - 46.90, 52.15, 47.38; 46.90
     - unchanged
   * - ``scan``, ``scan_burst``, ``scan_window_beat_edges``
     - 7.98, 8.00, 255
     - unchanged
   * - ``hold_short_bytes_per_cycle`` (order behind one long job)
     - 28.40
     - 28.40

``python3 scripts/match_sweep.py --first 0 --count 200 --jobs 6`` on
05c4224: 200 of 200 sequences of 1,500 packets with every job matching over
49% of the payload pass, 45.45 to 56.24 bytes a cycle, median 51.81, the
same figures as before the change.

The slice's sign-off mutants drawn from the new RTL first caught 25 of 30
(``signoff run --only lock,design,bench,mutants,coverage``, 05c4224): bit 1
of the new scan word register inverted survived. That mutant retires one row
early when the next word to scan is 1 modulo 4, only where the longest
reverse span leaves 17 to 48 bytes of a row (the runs' spans of 2,000 and
4,095 leave 16 and 63), and only while the scan stands with no group in its
pipeline, since every group carries the same hold row. The keep run now
takes a retire rule (``HEAD.*<MIDL>``, reverse span 2,032, the run's
longest) and four cases, one slice at a time: a closed 8,192-byte packet
whose scan a 17,000-byte packet's burst of writes stops with the
prefilter's queue empty, at words 156 to 159 (one of each residue modulo 4;
the idle cycles before the second packet set the word, found by a probe
bound to the prefilter outside the bench), and a job anchored in that word
whose head is the first byte of its span. With the mutant written into a
copy of the prefilter by hand the bench fails on slice 1's case (no match
where the model has one). On slices 0 to 3 the cases also moved the top's
mutant of the cut's back-to-back compare to a survivor, because slice 3 held
a case's second packet when the first oversize packet came and its last
beats waited for credits; the cases now run on slices 0, 1, 2 and 4
(8298d0f).

Sign-off mutants on 8298d0f: slice 26 of 30 and 18 of 20, top 27 of 30 and
19 of 20, each with the survivors of before the change. Coverage: slice
100% of 798 lines and 374 branches, top 99.83% of 1,185 lines and 99.82% of
566 branches. CI dry run of 8298d0f (``.ci/run`` on a clean clone, empty
HOME): 11 of 11 passed in 1,734 s, beside the slice's detailed route.

Slice layout
------------

``make rex_slice-final rex_slice-views`` from synthesis, on the build folder of
run O, files of 05c4224 up to the clock tree and of 8298d0f after it (the
later commits change no input of the slice's flow); 8 threads, 12 for the
detailed route. The machine ran the bench, mutant and coverage checks beside
the placement, the tree and global route, so those stages took longer than
run O's.

.. code-block:: text

   synthesis: 105,217 cells, 95,951 without buffers and ties, 21,086 flops, 387 clock gates, 9 macros
   floorplan: outline 228.096 x 224.640 um (227.664 x 224.640 in run O)
   placement (589 s): setup -7.1 ps, TNS -7.1 ps; 28,786 um2, 56%
   tree (1,730 s): setup -135.0 ps (slice_id into a spine lane clock gate), TNS -2.66 ns; hold +10.1 ps; 6,335 hold buffers; 30,620 um2
   global route (2,815 s): no overflow, 39.5% of the resources (M3 the fullest at 56.5%);
     setup -105.6 ps (the literal lookup's hit_info into a job FIFO entry), TNS -10.95 ns; hold +1.4 ps; 30,375 um2
   route: pass 0, 63917 violations, 2040 s
   route: pass 3, 18271 violations, 3211 s
   route: pass 4, 981 violations, 1613 s
   route: pass 5, 64 violations, 414 s
   route: pass 6, 26 violations, 586 s
   route: pass 7, 15 violations, 201 s
   route: pass 8, 10 violations, 149 s
   route: pass 9, 10 violations, 15 s
   route: pass 10, 10 violations, 15 s
   route: pass 11, 0 violations, 409 s
   route: 0 violations at the end (8,937 s); antennas 0; router peak 47,699 MB
   route repair: no net in the router's report (13 s)
   routed: setup -99.7 ps, hold -5.4 ps
   threshold swaps: 141, setup -99.7 ps, TNS -9.06 ns to -3.23 ns, hold 0.6 ps
   final: setup -99.7 ps (slice_id[0] into the lane 5 clock gate), hold -4.9 ps
     (engine 0's state_q into its transition table); cells L 28.5%, R 63.4%, SL 8.1%
   view latency: slow 478.4 ps, typical 362.0 ps, fast 297.2 ps

The route needed two passes more than run O's (pass 11 against 9). Swap
space of 16 GiB was on during the route; the router's peak was 47,699 MB.
The layout is in ``runs/images/rex_slice_run_p.png``, scaled with
ImageMagick (600 pixels wide, 64 colours) from the final stage's picture.

Slice sign-off
--------------

``signoff run signoff/rex_slice.toml --record --out build/signoff/rex_slice
-j 6`` on run P (3,274 s, beside the top's placement and tree) ended in
SIGNOFF FAIL with 23 checks passed:

.. list-table::
   :header-rows: 1

   * - check
     - run P
   * - lock, placement, structure, design, grid, crossings, equiv, coverage, lvs, bench, macros, parasitics, corners, rtl, sdc, exceptions, constrained, gatesim, routing, drc, power, ir, mutants
     - pass
   * - ir
     - VDD 0.372% (2.6 mV), VSS 0.450% (3.15 mV), at 123.7 mW (workload, TT)
   * - drc
     - 0 violations on 106 of 529 windows; 83,858 markers in the 13 rules that stock blocks break too, not judged
   * - mutants
     - 26 of 30 and 18 of 20 in control logic
   * - slack
     - fail: hold now passes at every corner (+0.6 ps), and the pending hold row of run O, which the check asks to remove, failed it; setup -85.1 ps func at SS (158 endpoints, 3.11 ns in all, ``slice_id[0]`` into the spine capture's lane 5 clock gate), open
   * - clocks
     - open: port skew 56.4 ps at SS against 44.4 (65 of 664 port registers, ``u_ingress.in_data_q[380]`` clocked at 399.7 ps against a mean of 456.1); clock slew 87.3 ps at TT on 2 pins of ``u_config.tbl_stage_q``
   * - electrical
     - open: 7 pins over 0.32 ns at SS and 22 at FF, up to 0.353 ns
   * - size
     - open: 95,942 cells without buffers and ties, against 78,000

The pending rows were written again from these figures, and the hold row
removed. ``runs/signoff.csv`` holds the slice's figures of this run.

Top
---

``make chemung_rex-grt`` on the finished slice's views of run P, files of
8298d0f, 8 threads (the Makefile's count for the top from this run on),
beside the slice's sign-off:

.. code-block:: text

   synthesis: 47,851 cells, 44,543 without buffers and ties, 16,526 flops
   floorplan: die 1041.984 x 510.840 um, slice channel 8.64 um, east region 82.944 um
   placement (620 s): setup -313.3 ps, TNS -464 ps, on two scan links only
     (u_collector entry into u_ingress.spine_data SI, u_ingress.in_keep into a
     collector entry SI); 420,750 um2 with the slices, 79%
   tree (2,438 s): setup -476.6 ps and -235.9 ps on the same scan links,
     u_collector.m_evt_valid into u_regs.drain_count -177.7 ps,
     u_reset.stretch into u_regs.s_axil_rdata -99.8 ps; TNS -5.83 ns;
     hold +14.7 ps; 9,607 hold buffers; 422,644 um2, 80%
   global route (1,010 s): no overflow, 15.2% of the resources (M2 at 24.3%);
     setup -80.6 ps (m_evt_ready into u_collector.m_evt_data), TNS -1.43 ns;
     hold -23.0 ps (u_regs.resp_rdata into u_regs.s_axil_rdata); 5.7% SLVT; 422,715 um2

The bump feed points written from the top's grid (``make chemung_rex-bumps``)
are the same as those of the 1040.256 um die: 288 VDD and 253 VSS bumps.

The top's detailed route, its post-route stages and its sign-off have not
run on this RTL.

With the rewritten pending rows, ``signoff run signoff/rex_slice.toml --only
slack,clocks,electrical,size`` on run P stands OPEN on all four checks
(hold passes; setup, port skew, clock slew, signal slew and size stand
under their rows).
