Slice throughput at the first credit and at half coverage (run M)
=================================================================

Two more throughput cases fell short on the slice of 8c61c23, both in the
specification's figures (Prefilter, Throughput) and both outside the bench
runs of the first mend (``runs/2026-12-24-slice-throughput.rst``). The RTL
was changed again after freeze (903b9fb, with a timing rework in f774569),
the bench gained a check for each case, and the
slice was laid out again from synthesis. The routed layout and the top are
still to come.

Scan rate at the first credit
-----------------------------

A row write takes all four window banks for its cycle. The first mend paced
only the beats that wait for a retired row. Beats sent from credits that the
top already held still came on consecutive cycles: a packet's beats whenever
its packet credit returned, or a whole-window packet as 256 writes in a row
on an idle slice, since the top started with all 256 row credits. The
prefilter's queue of four words (eight cycles of scan) ran dry in every such
run.

- 512-byte packets on one slice, sent at the first credit: 7.42 bytes a cycle.
- One 16,383-byte packet on an idle slice: 2,317 edges from its first beat to
  its event, 7.09 bytes a cycle.

The top now holds at most 16 row credits per slice. The slice keeps its other
free rows in a count, retires rows up to one a cycle into it, and returns a
credit at most every other cycle while fewer than 16 are out. A run of beats
on consecutive cycles uses the 16 credits out at its start and those that
return during it, at most 27 beats in every bench run (25 at the far
columns). The prefilter's queue grew to eight words, 16 cycles of scan. A
strict cap at 16 beats, with no credit returned during a run, was tried and
dropped: the workload's first phase fell from 50.54 to 43.43 bytes a cycle,
because a long packet then goes at a beat every other cycle after 16 beats
and ingress waits with it.

Full rate with matching jobs over half the payload
--------------------------------------------------

With fragments 70 to 90 bytes apart (49% of the payload in 40-byte jobs that
all match) the block gave 37.75 and 41.79 bytes a cycle on two seeds of
8c61c23, and 38.0 to 42.6 on six seeds with the credit change alone. A
monitor in a scratch copy of the bench, with the credit change, showed the job FIFO full in two thirds
of the cycles and, of the engines' time, 62 to 71% running, 14 to 25% waiting
with a result that the reporter could not take (its pool at the last free
entry, kept for the head) and 12 to 17% idle. A job of 40 bytes held its
engine for 45 cycles, plus one cycle waiting for the reporter and one idle
before the next start.

Three changes were kept:

- Each engine moves a finished match into a result register and takes its
  next job while the reporter has yet to accept the match. It waits only
  when a second match is ready with the register still full.
- An engine whose job ends at the next edge for certain (its last byte in
  stage 3, no forward phase to follow, an empty result register) counts as
  free from a register, so the next job starts at the edge where the last
  one ends.
- The reporter's pool grew from 32 to 64 entries.

The same generator with twelve other seeds, run outside the bench from a
scratch copy of the tree (1,500 packets each, the bench's window):

.. list-table:: Block rate over the seeds (bytes a cycle)
   :header-rows: 1

   * - variant (all with an eight-word queue)
     - seeds
     - lowest
     - highest
     - below 44.5
   * - pool 32, engines as before, 12 row credits
     - 6
     - 38.02
     - 42.60
     - 6
   * - pool 128, engines as before
     - 6
     - 43.75
     - 48.94
     - 2
   * - pool 64, result registers only
     - 6
     - 43.88
     - 48.46
     - 2
   * - pool 32, result registers and no idle cycle
     - 12
     - 40.11
     - 44.79
     - 11
   * - pool 48, result registers and no idle cycle
     - 12
     - 42.94
     - 49.17
     - 2
   * - pool 32 and 24 collector places a slice (event credits), result
       registers and no idle cycle
     - 12
     - 43.07
     - 48.47
     - 1
   * - pool 64, result registers and no idle cycle (kept)
     - 12
     - 44.93
     - 51.62
     - 0
   * - pool 128, result registers and no idle cycle
     - 12
     - 45.62
     - 52.73
     - 0

The lowest seed passes by 0.43 bytes a cycle. On that seed, with the kept
RTL, the monitor shows each slice's event credits at zero in 46 to 80% of the
cycles: matches of packets that are not yet the block's oldest wait in the
slices, and the figure rests on the sequence of flow hashes as well as on
the slice.

Bench
-----

The sign-off command's design check allows twelve bench runs, so the checks
are phases of existing runs (``doc/verification.rst``):

- ``workload``, second phase: 2,000 packets with the 40-byte match fragments
  70 to 90 bytes apart (jobs cover 48.8% of the payload),
  ``match_bytes_per_cycle`` at least 44.5;
- ``repeat``, after its 1,500-byte phase: 160 packets of 512 bytes on slice 0
  (``scan_burst_bytes_per_cycle``) and, after a drain, one 16,383-byte packet
  (``scan_window_edges``, ``scan_window_bytes_per_cycle``), each rate at least
  7.75.

.. list-table::
   :header-rows: 1

   * - figure
     - 924bc11 (RTL of 8c61c23)
     - this RTL
   * - ``match_bytes_per_cycle`` (at least 44.5)
     - 39.56, fails
     - 46.98
   * - ``scan_burst_bytes_per_cycle`` (at least 7.75)
     - 7.42, fails
     - 8.00
   * - ``scan_window_edges``
     - 2,317
     - 2,088
   * - ``scan_window_bytes_per_cycle`` (at least 7.75)
     - 7.09, fails
     - 7.87
   * - ``scan_window_beat_edges`` (port)
     - 255
     - 481
   * - ``payload_bytes_per_cycle`` (workload, first phase)
     - 46.90
     - 50.54
   * - ``scan_bytes_per_cycle`` (1,500-byte packets)
     - 7.98
     - 7.98

``signoff run signoff/rex_slice.toml --only lock,design,bench,mutants,coverage``
passes on 11ab530; the runs take 70 s together against the 40 s that the
command advises.

Size
----

The size check counts the synthesized cells without buffers and ties:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flops
   * - 8c61c23 (run J)
     - 75,497
     - 15,662
   * - 8c61c23 with the eight-word queue alone
     - 76,723
     - 16,325
   * - 903b9fb with a pool of 32
     - 79,668
     - 16,503
   * - 903b9fb
     - 80,766
     - 17,944
   * - f774569 (run M)
     - 80,929
     - 17,953

The limit is 78,000 (1.5 times the 52,000 planned). No variant that holds
both figures comes under it, so the size check is a miss, listed in
``signoff/pending``.

Timing
------

The first placement of 903b9fb (8 threads, after the stage's own repair)
read:

.. code-block:: text

   worst slack max -121.36
   tns max -351503.28
   Startpoint: u_reporter.head_ptr[0]$_SDFFE_PN0P_
   Endpoint: u_reporter.pool_next_q[111]$_DFFE_PP_

Of 4,471 failing endpoints, 3,183 were the reporter's pool and held
matches and its list links, 40 logic levels from the head pointer through
head completion, the result grant, the grant's slot lookups and the link
write. The grant also reached every engine's job registers: with the
engine free in the cycle of its decision, the scheduler's dispatch waited on
the decision stage and on the reporter's grant (``len_q`` -107.6 ps,
``count_q`` -104.7 ps). The prefilter's binary read pointer drove about
1,300 loads of the eight-entry queue through five buffers (``h_filter_q``
-107.1 ps, ``scan_ptr_q`` -110.4 ps). The class map read into ``hot_q``,
which the change does not touch, read -102.7 ps; the stage's repair had
spent itself on the reporter.

The run was stopped and f774569 reworked the three paths:

- the reporter looks up each engine's slot (held flag, list end, list
  restart) before the grant, which then selects among four finished answers
  with AND-OR, and the grant no longer waits on head completion, since a
  waiting head result already keeps the head from completing;
- an engine counts as free from a register set when its last byte is in
  stage 3 with no forward phase to follow and an empty result register,
  instead of from the decision stage and the grant;
- the prefilter's read pointer is one-hot, and the front entry is an AND-OR
  of the entries.

The bench figures did not move (all twelve runs, and three of the twelve
seeds above repeated to the hundredth).

Run M, the slice of f774569
---------------------------

Synthesis: 88,495 cells, 80,929 without buffers and ties, 17,953 flops. The
outline at 56% grew from run L's 215.136 x 207.360 um to
216.864 x 216.000 um. Placement took 1,717 s at 8 threads; its repair
started from -144.5 ps (TNS -230.2 ns over 3,136 endpoints, the worst at the
reporter's ``list_first_q``) and ended at:

.. code-block:: text

   worst slack max 0.93
   tns max 0.00
   Startpoint: u_reporter.head_ptr[0]$_SDFFE_PN0P_
   Endpoint: u_reporter.g_event[0].event_q[15]$_DFF_P_
   Design area 26253 um^2 56% utilization.

with 29.7% LVT, 64.2% RVT and 6.1% SLVT cells (run J: +0.71 ps, 28.7%,
66.3%, 4.9%). The worst path is the head's drain: head pointer, the slot's
first pool entry, the pool read and the event build. A version that keeps
the head's first entry in a register of its own passed the bench in a
scratch copy and was not taken, since the placement met timing without it.

The tree stage took 2,595 s at 8 threads. Setup repair started from
-240.9 ps (TNS -100.2 ns over 3,527 endpoints, the worst at engine 1's line
clock gate, as on run J) and hold repair put in 10,274 hold buffers, most on
scan links (run L's tree: 7,383). It ended at:

.. code-block:: text

   worst slack max -49.93
   worst slack min 13.40
   tns max -13737.44
   Startpoint: g_engine[0].u_engine.t2_byte_q[1]$_DFF_P_
   Endpoint: g_engine[0].u_engine.hot_q[8]$_SDFF_PP0_
   Design area 27870 um^2 60% utilization.

against run J's -75.2 ps, TNS -6.6 ns and +13.0 ps. The worst path is the
class map read into the transition loop's one-hot class, which the change
does not touch.

Global route (8 threads, 3,653 s with its repair) ended with no overflow
(38.5% of M2 to M6 used, extra iterations as on run L) and:

.. code-block:: text

   worst slack max -13.76
   worst slack min -3.90
   tns max -86.25
   Startpoint: slice_id[1] (input port clocked by clk)
   Endpoint: u_ingress.g_lane[7].u_data_gate.u_icg
   Design area 27634 um^2 59% utilization.

Run K's global route of the slice of 8c61c23 read -49.5 ps, TNS -774 ps and
+1.9 ps. The worst path is again ``slice_id`` into a spine lane clock gate
under the slice's estimated 400 ps input budget; the hold miss is a scan
link between two group registers of the literal lookup, which the route's
later repair stages judge again. SLVT is 8.6% of the cells.

Detailed routing was not started: at run L's pace it takes about 3.4 hours,
which did not fit in this session. The route, the post-route stages, the
slice's sign-off and its views for the top are the next steps, from this
database.

Leaf nets of the prefilter's gated clocks (``hash_clk``, ``flag_clk`` and the
literal lookup's ``group_clk``) still span 100 to 160 um with 7 to 16
registers on one buffer in this tree, the cause of run L's clock slew miss;
the tree script was not changed for this run.

Top on run M's tree-stage views
-------------------------------

Beside the slice's global route, the top was built from synthesis on run M's
tree-stage slice views (``TOP_SLICE_VIEWS=4_cts``, 4 threads, the input
budgets with half the early-to-late spread of 89f2b6b). The die grew with the
slice from 960.768 x 476.280 um to 997.056 x 493.560 um.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - TNS (ps)
     - hold (ps)
     - worst
   * - placement (1,788 s)
     - -226.2
     - -3,420
     - not judged
     - a scan link from a collector entry into ``spine_data[2]`` across the
       die; ``u_collector.head_valid`` into ``u_regs.drain_count`` -117.8
   * - clock tree (1,684 s, 3,541 hold buffers)
     - -226.9
     - -40,530
     - +10.6
     - the same scan link; the reset stretch register into ``u_regs`` -173.4
   * - global route (839 s), no overflow (12.5% of M2 to M7)
     - -45.3
     - -2,316
     - -12.6
     - ``s_axis_tdata`` into the ingress input register, ``m_evt_ready`` into
       ``m_evt_data`` -43.3; hold ``resp_rdata`` into ``s_axil_rdata``

The copy of run K's tree and global-route stages with the same SDC, on run
J's views and the smaller die, read -29.7 ps, TNS -700 ps and -21.1 ps. The
top's route and its post-route stages wait for the finished slice's views.
