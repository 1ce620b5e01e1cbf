Verification
============

The top-level testbench (``tb/``) drives ``chemung_rex`` from vector files that
the Python reference model writes, and compares every event with the model's.
The model (``model/``) compiles the rule sets in ``tests/cases/rules/`` into
table writes and computes the expected events from the specification alone. It
knows nothing of timing, so the bench judges order, flags and every field, and
the model judges content. ``python3 -m model.gen_vectors`` writes the vectors
and ``--check`` compares them with the committed ones.

Runs
----

Each run is one ``+test=NAME`` entry of the design's bench and reads
``tests/cases/NAME/``.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - covers
   * - ``workload``
     - 64 to 1,518-byte packets over all slices, rule literals placed so that
       jobs cover under half the payload, ``tvalid`` high throughout; prints
       ``FIGURE payload_bytes_per_cycle`` over the packets from 20% to 80% of
       the first phase. A second phase, from the marker, of three sequences
       of 1,000 packets, each drawn with its flow hashes from a stream of its
       own (sequences 38, 165 and 176 of the generator's numbering, which
       give 41.99, 44.26 and 42.78 bytes a cycle with 16 slots, a pool of 64
       and 8 collector places a slice),
       puts the fragments of 16 rules that each confirm exactly 40 bytes 70
       to 90 bytes apart, the first ending 40 to 80 bytes in, so every job
       matches and jobs cover about 49% of the payload; prints
       ``FIGURE match_sequenceN_bytes_per_cycle`` for each from its 180th
       packet, once every window has refilled, to its end, and
       ``FIGURE match_bytes_per_cycle``, the lowest, and fails below 44.5.
       A third phase of 32 packets of 4,096 bytes, then 32 of 16,383, dealt
       to the slices in turn; prints ``FIGURE long4096_bytes_per_cycle`` and
       ``FIGURE long16383_bytes_per_cycle`` for each group from its ninth
       packet to the next group's first, and fails below 44.5. A fourth
       phase of 160 packets of random bytes whose lengths are drawn
       uniformly from 4,096 to 16,383 bytes, dealt to the slices in turn,
       with jobs under 1% of its payload (the generator checks it); prints
       ``FIGURE long_mixed_bytes_per_cycle`` from its seventeenth packet to
       its last and fails below 44.5. On the RTL before the prefilter let
       rows of a closed packet retire behind its scan (1a1e8a8) this phase
       fails at 40.37; on 05c4224 it gives 47.01
     - throughput, R2, R10
   * - ``reset_clk``
     - the first reset in test mode, where the AXI4-Lite side must be ready
       at the first edge after the pins rise and a STATUS read must complete
       with OKAY; then ``rst_n`` low for 20 cycles in mid-traffic, a beat and
       a STATUS read in the first cycle after the reset
     - R4, R15, S2, test mode
   * - ``reset_axil``
     - ``axil_rst_n`` low for 10 cycles during a read loop, with traffic going
       on; a read in the first cycle after the reset
     - R4, S2
   * - ``reset_pulse``
     - a one-cycle ``rst_n`` pulse in mid-traffic, then full traffic
     - R3
   * - ``order``
     - younger packets finishing before older ones in one slice, a packet whose
       first job matches and second does not, several matches a packet, the job
       FIFO filled by a repeated rule fragment, a literal entry with a forward
       span of 0 whose next byte would complete its rule; last, in every
       slice, a head packet whose 1,480-byte job keeps it open while 31
       younger packets with eight matches each fill the pool to its last
       entry, so the head's last match takes the entry kept for it
     - R1, S1
   * - ``burst``
     - a burst to each slice in turn with reverse spans that reach back across
       released rows
     - R2
   * - ``table_write``
     - a table write right after a stop with a beat in flight (SLVERR), then a
       drain, new tables and a write and read of one register at the same edge
     - R5
   * - ``keep``
     - null last beats, zero-length packets, ``tkeep`` holes, packets over 256
       beats, beats with gaps between them, a forward phase that reaches the
       written end of its packet before the next beat; KEEP_ERRORS read back.
       Then, one slice at a time on slices 0, 1, 2 and 4, a closed
       8,192-byte packet whose scan the next packet's burst of writes (sent
       after 300 to 306 idle cycles, from the credits that the top holds)
       stops with the prefilter's queue empty, at words 156 to 159, one of
       each residue modulo 4. A job of the retire rule (reverse span 2,032
       bytes, the run's longest) is anchored in that word with its head in
       the first byte of its span, so its first row is the retire bound, and
       the next packet's later beats take the rows that retire behind the
       scan, each as its credit returns, up to its 256th, where ingress cuts
       it: a row retired one early loses the head and the match. The stop
       words were found by a probe of the prefilter's queue on the RTL of
       05c4224 and are not checked by the bench, so a change of the fetch or
       spine timing can move them off these words. Slice 3 takes no such
       case, so that the first oversize packet finds every credit at the top
       and its 255th and 256th beats go back to back
     - R2, R6
   * - ``repeat``
     - a long payload of one byte whose fragment passes the filter and misses
       the literal table; fails below 6 bytes a cycle for that slice. From the
       marker, three more phases of random packets without a job, all on
       slice 0. First 32 packets of 1,500 bytes, whose beats the top sends at
       the first row credit; prints ``FIGURE scan_bytes_per_cycle`` once 12 of
       them have refilled the window, up to the last of them. Then 160 packets
       of 512 bytes, whose 32 slots of eight rows hold at most the window, so
       a packet's beats go to the slice as soon as it has a packet credit;
       prints ``FIGURE scan_burst_bytes_per_cycle`` once 64 of them have
       refilled the slots twice. Each of the two scan rates fails below 7.75
       (8 bytes a cycle less the spread of the measurement). After a stop and
       drain, which brings every credit back to the top, one packet of 16,383
       bytes sent at the first credit; prints
       ``FIGURE scan_window_beat_edges`` from its first beat to its last at
       the port, and fails unless they are 255 apart (a beat every cycle), and
       ``FIGURE scan_window_edges`` from its first beat to its event
     - R11, throughput
   * - ``shared``
     - two rules on one fragment, the five words that need more than one class
       map, a rule in every word of every filter bitmap
     - R12, S4
   * - ``backpressure``
     - ``m_evt_ready`` low for hundreds of cycles until ingress backs up
     - collector and credits
   * - ``hold``
     - per slice, a 1,500-byte packet with a 750-byte job then four 375-byte
       packets with 187-byte jobs; prints ``FIGURE hold_bytes_per_cycle``.
       Once every event has left, four rounds of a 1,500-byte packet with a
       750-byte job (slices 0, 2, 4 and 6) followed by 200 packets of 64 bytes
       without a job, dealt to the slices in turn; prints
       ``FIGURE hold_short_bytes_per_cycle``
     - S3

Every run also checks the counters, the SLVERR cases of the register map, that
``s_axis_tready`` and ``m_evt_valid`` stay low while the ``clk`` domain is in
reset and the AXI4-Lite outputs while ``axil_rst_n`` is low, and that
``m_evt_data`` holds while ``m_evt_valid`` waits for ``m_evt_ready``.

Vector files
------------

All files are read with ``$readmemh``: hex digits, one value a line, and a last
line of all ones.

.. list-table::
   :header-rows: 1

   * - file
     - line
   * - ``config.hex``
     - ``{address[15:0], data[31:0]}``: AXI4-Lite writes applied after reset once
       STATUS.DRAINED reads 1; the last sets CONTROL.RUN
   * - ``config2.hex``
     - the same, applied after the drain in ``table_write``
   * - ``packets.hex``
     - ``{tuser[31:0], length[15:0], idle[15:0], seed[31:0], flags[7:0],
       insertions[7:0], 16'h0}``
   * - ``inserts.hex``
     - ``{offset[15:0], length[7:0], 8'h0, bytes[255:0]}``, byte 0 in bits [7:0]
   * - ``events.hex``
     - ``{packet index[15:0], event[63:0]}``, the events of a packet together

Packet flags: bit 0 sets bit 63 of the last beat's ``tkeep`` above the run
(a hole), bit 1 adds a null last beat, bit 2 clears ``tkeep`` bit 5 of the first
beat, bit 3 marks the packet before which the run's disturbance happens (in
``hold``, the wait for every earlier event), and bit 4 puts the idle cycles
before every beat of the packet, not only the first.

The payload comes from a 32-bit xorshift generator seeded per packet
(``x ^= x << 13``, ``x ^= x >> 17``, ``x ^= x << 5`` before each byte, byte = the
low 8 bits), and the insertions then overwrite it. A packet longer than 256
beats is sent whole, and its expected events cover only the first 16,383 bytes.

Events of a packet are compared as a multiset, with the last flag required on
exactly the final one. Sequence numbers restart at 0 after a ``clk`` reset, and
events of packets sent before such a reset must be correct but need not all
appear.

Order behind a long job
-----------------------

The second phase of ``hold`` is the second part of design review case S3, in
which short packets without a job wait at the collector for the event of an
older packet with a 750-byte job in another slice. Jobs cover 5.2% of the
phase's payload. Over its four rounds, from the first beat of the first long
packet to the first beat of the last packet, the block accepts 28.40 bytes a
cycle (``FIGURE hold_short_bytes_per_cycle``) against
the 44.5 that 400G needs, so this part of S3 is still open. The run prints the
figure and sets no bound.

The packet slots of the slice that runs the long job fill first. That slice
holds the long packet and the short packets behind it, its packet credits at
ingress fall to 0, and ingress, which deals in order, then holds every later
beat until the job has taken its 750 bytes, one a cycle. The counts below come
from a simulation with a probe on the slice and ingress state, which the bench
itself may not have, with 16 slots a slice, where the phase gives 15.38 bytes
a cycle. They have not been taken with 32 slots.

.. list-table::
   :header-rows: 1

   * - over the second phase (3,715 cycles, 16 slots)
     - measured
   * - cycles with ``s_axis_tvalid`` high and ``s_axis_tready`` low
     - 2,820
   * - of these, the head beat waiting for a packet credit of the long job's slice
     - 2,812
   * - open slots in the long job's slice
     - 16 of 16
   * - open slots in the other slices
     - at most 5
   * - reporter event FIFO, every slice
     - 4 of 4
   * - event credits, every slice
     - 0 of 8

The other slices had filled their reporter and collector FIFOs but not their
slots, and a slot is freed as its last event leaves the slice, so more slots
alone move the limit. A cycle-level queue model of the phase gave 16.7 bytes a
cycle with 16 slots, 30.7 with 32 and 47.8 with 52, with the collector of 8
places; the bench's 28.40 with 32 slots and 24 places is close to that model.
About 52 slots per slice would be needed behind a 750-byte job.

Coverage
--------

The sign-off coverage check runs every run of the bench on each level, and CI
runs it at both levels. The figures are for the RTL of main
(``signoff run --only lock,design,bench,mutants,coverage`` at each level on
8298d0f).

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - top
     - 99.83% (1,183 of 1,185)
     - 99.82% (565 of 566)
   * - slice
     - 100% (798 of 798)
     - 100% (374 of 374)

The test-mode arms of the reset synchronizers and of the stretch are reached
by the first reset of ``reset_clk``, the forward word request that waits for a
beat not yet written by ``keep``, and a forward phase that starts beyond its
span by ``order``. What is left is the upper half of ``rex_counter``, which
steps only once its lower half has counted 65,535 pulses. A run that reached it
would add about 65,000 cycles to the bench, whose twelve runs already take
about 47 s in all at each level (the slice's bench check of 8298d0f, on a
machine busy with a layout run).

Mutants
-------

The sign-off command draws its mutants from the RTL. On the RTL of main the
top catches 27 of 30 mutants over all modules and 19 of 20 in control logic,
and the slice 26 of 30 and 18 of 20 (``signoff run --only
lock,design,bench,mutants,coverage`` at each level on 8298d0f). The scan word
register of the prefilter, whose bit 1 inverted retires a row one early, is
caught by the keep run's retire cases, and the cut's back-to-back compare by
its first oversize packet. The entry of the pool
that is never offered is caught by the order run's phase of full pools
behind a busy head. The survivors are:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why it survives
   * - top
     - bit 1 of the job FIFO count sum stuck at 0
     - the sum never exceeds 16, so the full test never changes
   * - top
     - slice 5 slot 3 closed flag forced to 1 when another slot is written
     - no other slot is written while slot 3 is open, and the flag is read only
       for allocated slots; the tool's proof did not finish on the whole design
   * - top
     - ``low_full`` of a counter stuck at 0
     - the upper half steps only after 65,535 counts, which would add about
       65,000 cycles to the runs and break their 40 s budget
   * - top
     - the acknowledge stuck at 0 where an engine of slice 6 frees its result
       register
     - a match then waits one more cycle in the engine; speed only
   * - slice
     - a bank round-robin pointer step changed
     - it changes engine fairness and speed, not results
   * - slice
     - a dead state no longer ends a job on engine 0
     - the job runs to its span or packet end and still gives no match
   * - slice
     - a filter select node of lane 1, bitmap A, forced to 1
     - it needs a hidden fragment in those 8 indices, and the hidden rules reach
       16 of 64 nodes a bitmap
   * - slice
     - engine 0's early free flag never set
     - the engine idles one cycle between jobs; the bench's lowest matching
       rate is 46.90 against its bound of 44.5, so one cycle a job does not
       fail it
   * - slice
     - the clock gate of pool entry 0 opened without a staged match
     - the staged entry and match change only with a take, so entry 0 is
       written again with the match it was given, or while it is free and
       before its next staged write
   * - slice
     - the prefilter's carry bytes loaded on a packet-end marker
     - the next group is the next packet's first, whose lanes 0 to 2 are not
       valid, so the carry is never read

The survivors that show only as lost speed, or need a hidden fragment that no
rule set of the runs has, are listed as weaknesses of the bench. The gate of
pool entry 0 and the carry bytes are judged equivalent by the reasoning
above, which no tool proved.

Netlist checks
--------------

Four scripts of our own cover what the sign-off command does not. Each takes
an OpenROAD database or a Verilog netlist of the top, with the slice's under
it, and exits 1 on any miss or on anything it cannot run or read.

.. list-table::
   :header-rows: 1

   * - script
     - what it checks
     - seen failing on
   * - ``scan_shift.py``
     - a pattern shifts through every chain with the length of its report
       (Verilator)
     - a cut chain
   * - ``reset_xcheck.py``
     - no control output is unknown after reset (Icarus, four states)
     - a port without reset
   * - ``latency.py``
     - ingress and event latency of every slice, at most 6 edges, with one
       matching packet to each slice (Verilator)
     - a slice netlist with ``evt_valid`` cut, which loses all 8 packets; a
       top whose scan reorder had moved a functional load (16 of 16 lost)
   * - ``bus_report.py``
     - every spine bus bit reaches its register through repeaters, with no
       bit through a slice, and its routed wire by layer
     - a cut repeater and a malformed DEF line (``tests/cases/bus_report``)

None of the four has run on the RTL of main, which has no final netlist at
either level yet. The reset check has been seen to fail on a top whose
ingress input register had an unreset select and first flag (``m_evt_valid``
unknown), and the latency check on a top whose scan reorder had moved a
functional load (every packet lost); both are in
``runs/2026-12-22-top-signoff.rst``. The latency check has not been seen to
fail on a latency over 6, only on lost packets.

The tree stage's scan reorder checks its own result: after the chains are
relinked, every input pin but SI, and every output port but ``scan_out``,
must have the driver it had before, traced through buffers. On the top's
placed database, a relink of chain 34 that moves a functional load fails
that check.

Flat timing (``scripts/flat_timing.py`` and ``scripts/flat_timing.tcl``)
reads each level's final netlist from its sign-off folder, links the top and
reads each slice's extracted parasitics by ``-path``, at the slow and fast
corners in both modes, and sets the worst slacks beside each level's own
sign-off figures. It stops on a missing file, a slice count other than 8 or
an unread figure. Pointed at an empty slice folder it stopped with
``missing .../layout/final.v`` and exit 1. After writing its table and any
budgets, it exits 1 if the flat setup or hold slack is negative in any mode
and corner it times, with a line naming each such check.
``tests/test_flat_timing.py`` expects that failure on run I's flat reports and
a pass once every slack in them is made non-negative. Its results on the final
databases are in the run records of 2026-12-22 and 2026-12-23.

The slice's port budgets come from the same reads (``scripts/flat_read.tcl``):
``scripts/slice_budgets.tcl`` measures every port bit of every slice against
that slice's own mean register clock arrival, the mean that
``at_mean_arrival`` takes. An input's ``-max`` and ``-min`` delays are its
latest and earliest arrival at the slice's first cells, less the mean. An
output's are the clk period plus the mean late arrival less the earliest
setup required time at the slice's driver, and the mean early arrival less
the latest hold required time, both carried back from the loads in the top
with the top's clock uncertainty taken out, as the slice's SDC applies its
own. ``scripts/slice_budgets.py`` (or ``flat_timing.py --budgets FILE``)
takes the worst over the slices and corners of each mode for each bus, adds
a margin of 10 ps and writes one budget SDC a mode (``--budgets`` names a
path with ``{mode}``) and a report naming the worst slice; bits without a timed path keep the estimate and are listed with their
reason. ``tests/test_slice_budgets.py`` runs it on two copies of a small slice
under a small top with hand-assigned delays (``tests/cases/budgets``) and
compares every budget with figures worked out by hand; it failed when the
mean was taken over all registers of the design instead of each slice's.
Its case routes one input 10 ps longer in shift, and ``test_modes_kept_apart``
failed on the generator that took the worst over both modes (its one SDC
gave func the shift figure, ``-max 138`` against 128).
