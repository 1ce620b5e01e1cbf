Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second reading of the plan found four more
cases (S1 to S4). Each row gives the failing case, its severity, the fix in the
design or the reason for none, and the test or run that covers it. Bench runs
are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A slice holds an older packet with one long job and a younger one with
       three short jobs. The younger finishes first. Sent in finish order, the
       collector never sees the older packet at a FIFO head; buffered, the
       buffer fills and the older result cannot enter.
     - serious
     - The reporter sends in packet arrival order. Jobs dispatch in packet
       order, so an older packet's jobs are always dispatched first. Each slot
       holds its latest match and queues older ones in a shared pool of 96,
       whose last entry is kept for the head, so the head's matches always
       drain. A finished match waits in its engine's result register while
       the engine runs its next job, so engines wait only while the pool is
       full and their registers are taken. Packets that finish ahead of
       their turn wait in 32 slots a slice, and their events in 24 collector
       places a slice, so that a slice's lead over the slice with the oldest
       packet does not stop ingress at full rate with jobs over half the
       payload.
     - ``order``, ``hold``, ``workload`` second phase
   * - R2
     - A burst fills the window, the prefilter reaches row 10, rows 0 to 9
       retire and are overwritten, then a flag at row 9 resolves to a rule whose
       reverse span reaches row 0. The engine reads another packet's bytes.
     - serious
     - The retire point is the lowest of the job window starts, every
       unresolved flag and the prefilter's next word to scan less the longest
       reverse span (clipped to the packet's first byte), and the first byte
       of the oldest open packet. A job spans at most 8,128 bytes.
     - ``burst``, model comparison; ``keep`` (jobs whose first row is the
       retire bound while the scan stands still); ``workload`` fourth phase
       (rows of a closed packet retire behind its scan)
   * - R3
     - An ``rst_n`` pulse of the shortest allowed length (four ``clk`` edges)
       restarts the top while far slices enter reset later through the spine
       pipeline. Their last credits and events arrive after the top restarts.
     - serious
     - The top stretches its ``clk`` reset to 32 cycles, beyond the 3-stage
       slice reset pipeline plus the credit and event return paths.
     - ``reset_pulse``, which drives a one-cycle pulse, shorter than the
       allowed minimum
   * - R4
     - ``rst_n`` falls mid-cycle and reaches D pins and the AXI4-Lite side
       untimed; ``m_evt_valid`` can go metastable and a beat handshaken at that
       edge is accepted and then dropped.
     - serious
     - Both reset edges are synchronized on the domain's clock, the port
       registers are cleared from a synchronized stage, and the AXI4-Lite side
       reads the ``clk`` reset state over a timed path.
     - ``reset_clk``, ``reset_axil``, crossings check
   * - R5
     - A stop reaches ingress one edge after a beat was dealt, and a stale
       idle status lets a table write through while that packet is scanned
       with half-new tables.
     - serious
     - DRAINED is judged by the top from its own state (stopped at a packet
       boundary, all credits back, collector empty) for 16 cycles.
     - ``table_write``
   * - R6
     - A last beat with ``tkeep`` all zero needs a count of 0 beside full
       beats of 64, 65 values in 6 bits; dropping it loses the packet end.
     - serious
     - ``spine_bytes[6:0]``; a zero-byte last beat closes its packet; holes
       are defined in the specification.
     - ``keep``
   * - R7
     - The slice outline (170 x 170 um, sized from area alone) cannot stack
       its macros (84 + 42 + 84 um).
     - serious
     - Two tiers, with the literal table beside the banks; the outline is
       derived again once ENGINES is set.
     - floorplan run, floorplan check in CI
   * - R8
     - Packet A (1,518 B) goes to slice 0, then B (64 B) to slice 1; B's
       record waits about 150 cycles for A with every credit available.
     - serious
     - Event latency counts from the later of the reporter load and the edge
       at which the packet becomes next in order; the order wait is a figure
       of its own.
     - ``make latency``: ingress 3 and 4 edges, event 3 and 2, on the top's
       clock tree netlist with the slice's global-route netlist (15bdb84)
   * - R9
     - 69 mW of macros in 29,000 um2 is 2.4 W/mm2, and the top's grid would
       drop 1.9 to 4.0% against a 2.0% share.
     - serious
     - The 3% is split 0.5% slice and 2.5% top; the top's M8 and M9 are
       planned for about 3 W/mm2.
     - signoff ir at both levels: slice 0.35%, top 1.54% with 2 um M8 and
       M9 straps (run D, ``runs/2026-12-23-top-run-d.rst``)
   * - R10
     - End records for every packet take about 0.7 of the event bandwidth at
       64-byte packets.
     - minor
     - Every event carries a last flag, and only a packet without a match
       gets a no-match record.
     - ``workload``
   * - R11
     - A run of one byte flags all eight offsets every cycle against one
       literal read a cycle.
     - minor
     - Offsets of one cycle with the same index and fingerprint share one
       read. Hits are not merged, because two hits of one rule have different
       anchors and can give different matches.
     - ``repeat``
   * - R12
     - Two rules whose only literal is the same fragment collide in one entry.
     - minor
     - A continuation bit chains the entries of one index, one extra read
       each.
     - ``shared``, model tests
   * - R13
     - MX reverses each VDD and VSS strap pair of the slice's M6, so no M8
       pattern lands on both rows.
     - minor
     - The top's M7 straps cross the slices' M6 pins in both orientations.
     - top power grid run, signoff grid (not run yet)
   * - R14
     - 890 + 890 + 25 ps exceeds the ``axil_clk`` period, and the ``clk``
       ports leave 104 ps, so no input can reach an output in one cycle.
     - minor
     - Every output port is driven straight from a register.
     - signoff timing, port paths
   * - R15
     - After a ``clk`` reset alone, a held middle beat would be taken as a
       first beat.
     - minor
     - AXI4-Stream resets both ends together, so the first beat after reset
       starts a packet.
     - ``reset_clk``
   * - S1
     - The oldest packet has two jobs. The first matches and leaves with
       ``last`` = 0, the second ends without a match, and no event is left to
       carry ``last``; the collector waits for ever.
     - serious
     - The reporter holds the newest match of each slot and sends it with
       ``last`` = 1 only when the packet is closed, scanned and every job has
       returned; a later match of the head packet sends the held one with
       ``last`` = 0.
     - ``order``
   * - S2
     - The port registers were cleared from the first synchronizer stage,
       which can stay undecided for much of a cycle, so one side can count a
       transfer that the other did not.
     - serious
     - Three stages: stage 2 clears the port registers, stage 3 the logic
       behind them.
     - crossings check, ``reset_clk``, ``reset_axil``
   * - S3
     - Engines that hold finished results for packet order idle behind a
       750-byte job, cutting a slice to 4 bytes a cycle at half coverage.
       Behind a long packet, 200 short no-match packets fill the slots and
       FIFOs and cut the block to about 19 bytes a cycle.
     - serious
     - Each slot holds one match, so an engine is freed at once unless a
       younger packet has a second match. The second part (order held across
       slices behind a long job) is still open. Behind a 750-byte job the 32
       slots of the job's slice fill, and the block accepts 28.4 bytes a
       cycle (15.4 with 16 slots).
     - ``hold``, both phases (second phase below 44.5, open)
   * - S4
     - One map of 16 byte classes cannot separate the 16 letters of
       ``attack``, ``select``, ``union``, ``passwd`` and ``chmod`` from the
       other bytes.
     - serious
     - Four class maps; each literal entry names its rule's map, and the
       compiler groups rules onto maps.
     - ``shared``, model tests
