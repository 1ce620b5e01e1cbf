Chemung-REX specification
=========================

Chemung-REX is the literal-anchored regular-expression match engine of the 400G
inline intrusion-prevention processor. Packets arrive from the parser on a
512-bit AXI4-Stream. The top deals each whole packet to one of eight identical
slices by flow hash and broadcasts its 64-byte beats, tagged with the slice
number, on one spine bus. Each slice holds the full rule set, scans 8 bytes per
cycle and returns 64-bit match events, which the top releases in packet order on
a 64-bit valid/ready stream. The target is ASAP7 at 1.125 GHz (888.9 ps) at SS,
0.63 V, 100 C.

This document is the plan of record. Ports and registers, with the outcome of
every collision, are in the interface description. The review findings and the
tests that cover them are in the design review table.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - SRAMs per instance
   * - slice
     - ``rex_slice``
     - 8 (``u_slice0`` to ``u_slice3`` R0 in the north row, ``u_slice4`` to ``u_slice7`` MX in the south row)
     - 4 window banks and ENGINES transition tables (``fakeram_256x128``), 1 literal table (``fakeram_256x64``)
   * - top
     - ``chemung_rex``
     - 1
     - none

The main parameters are fixed here. Only ENGINES is a parameter of the RTL.

.. list-table::
   :header-rows: 1

   * - name
     - value
     - reason
   * - ENGINES
     - 4, set from the first synthesis (range 3 to 6)
     - confirmation rate of ENGINES bytes per cycle against 8 scanned
   * - window
     - 256 rows of 64 bytes (16 KB) in 4 banks of 256 x 128 bits
     - a row spans the four banks, bank ``b`` holds bytes 16b to 16b+15 of each row
   * - packet slots
     - 32 per slice
     - packets open in one slice at once, finished ones waiting for their turn included
   * - fragment
     - 4 bytes
     - the literal that anchors a rule
   * - class maps
     - 4 maps of 256 x 4 bits
     - one map for each group of rules, chosen by the literal table entry
   * - states
     - 256 per transition table, state 0 dead, state 255 accept
     - one table row per state
   * - first-stage filter
     - 3 bitmaps of 512 bits
     - about 6% of offsets flagged on random payload with 256 fragments
   * - longest job
     - 8,128 bytes (reverse span plus forward span)
     - half the window always stays free for arriving beats
   * - packet length
     - at most 16,383 bytes in 256 beats
     - 14-bit offsets and a 256-row window; a longer packet is cut
   * - event FIFO
     - 24 entries per slice in the collector
     - holds events that wait for their packet's turn, well beyond the event credit round trip of 7 cycles

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - domain
   * - ``clk``
     - ``clk``
     - 888.9 ps
     - 10 ns
     - packet path, slices, collector, register storage
   * - ``axil_clk``
     - ``axil_clk``
     - 1777.8 ps
     - 10 ns
     - AXI4-Lite protocol logic

``axil_clk`` is the chip's synchronous divide-by-two of ``clk`` and reaches the
block on its own port. Its rising edges coincide with every other rising edge of
``clk``. Paths between the two clocks are timed as synchronous, so every
crossing between them is a register-to-register path of one ``clk`` period in
either direction. The AXI4-Lite side hands each access to the ``clk`` side
through a four-phase handshake (request level, acknowledge level), which works
at either phase of the ``clk`` edges and needs no synchronizer.

The clock trees are built from the registers outward. In the slice, the SRAM
clock pins are taken off the clock net while the tree is built and then joined
to the tree net with a load nearest them, with delay buffers up to the
registers' mean arrival, so the tables are clocked with the logic that feeds
them. At the top, two trees run along the spine from the ``clk`` pin. Each is
a feed to the middle of its span and then a binary tree that halves the span
at each level, with a repeater every 100 um or less, so every tap is reached
through the same repeaters and the same length of wire. The first has one tap
buffer for each column, which drives the clock pins of that column's north
and south slices. The second has a tap for each of eight equal bands of the
top's own clock sinks, and the tree builder clocks the top's registers below
those taps with the slices' pins detached. A single trunk from the west end,
as we first built it, was mostly wire at its far end, while the delay buffers
that held back its near end are cells, and the two ends swapped by about
70 ps between the slow and the fast corner. Long clock wires are buffered
before the taps are measured, and early taps get delay buffers up to the
latest one; the trees, the taps and their delay chains are then kept from any
later repair. The slice's
registers lie its own mean insertion delay behind its ``clk`` pin (the figure
comes with its timing views), and the top's tree is delayed at its root by
what it takes to meet them, so the slice's registers and the top's are clocked
together and the port budgets hold on both sides. ``axil_clk`` is balanced to
``clk`` by delay buffers at its root, because its tree is far smaller.
Registers on port paths must lie within 5% of
the period (44 ps) of their clock's mean arrival. At the top, every register
that a data port reaches, or that reaches one, and whose clock comes more than
30 ps before the mean gets delay buffers at its clock pin up to the mean. The
flow does not move registers that come late.

Hold is repaired with the platform's delay cells (``HB1xp67`` to
``HB4xp67``) freed for that repair alone. In the slice, the clock tree stage's
hold buffers are taken out at global route and hold is repaired again before
the first routing pass, so that the router places every hold cell in its
congestion passes.

Resets are ``rst_n`` (``clk``) and ``axil_rst_n`` (``axil_clk``), both active low
and asynchronous at the pins. Every flop behind them resets synchronously,
because ASAP7 has no scan flop with an asynchronous reset. Each reset is
synchronized on both edges by a three-stage synchronizer on its own clock:

* stage 2 clears the port handshake registers (``s_axis_tready``,
  ``m_evt_valid``, the AXI4-Lite ready and valid outputs);
* stage 3 resets the logic behind them.

The first stage can stay undecided for much of a cycle after an edge of the
pin, so nothing but stage 2 reads it. The ports therefore enter reset one edge
ahead of the logic and never complete a transfer at an edge where the logic
behind them is in reset. ``test_mode`` bypasses all three stages, and the
synchronizers are kept off the scan chains.

In the ``clk`` domain, stage 3 starts a reset stretch of 32 cycles, held in a
register, so the logic enters reset one edge after stage 3. The top's ingress,
collector and register storage stay in reset for the whole stretch, and the
port registers are cleared while stage 2 or stage 3 is asserted or the stretch
runs. The collector, at the east end, takes the stretch through a register of
its own and so enters and leaves reset one edge after the rest of the top. The shortest pulse allowed on the pin (four ``clk`` edges) therefore
leaves no edge between stage 2 and the stretch at which a port could complete a
transfer.
The slices get the stretched reset through a registered pipeline of three
stages, the last of them inside each slice, so they enter reset at most three
edges after the top and leave it three edges after the top's logic. The stretch (32) exceeds the slice reset pipeline
(3) plus the longest credit return (3) and event return (4), so every credit and
event that a slice sends before it enters reset reaches the top while the top is
still in reset and is dropped. A slice returns credits only for beats that it
has taken, and the top starts with its credits in hand, so no beat reaches a
slice that is still in reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - domain in reset
     - packet path
     - AXI4-Lite
   * - ``clk``
     - ``s_axis_tready`` and ``m_evt_valid`` low. Packets and events in
       flight are dropped. The sequence number restarts at 0. The first beat
       accepted afterwards starts a packet, because AXI4-Stream resets both
       ends of a stream together. Tables, class maps, the filter and the
       longest reverse span keep their contents. CONTROL.RUN returns to 0.
     - every access completes with SLVERR (reads return 0)
   * - ``axil_clk``
     - goes on unchanged
     - ``awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid`` low. An
       access under way when the reset starts may or may not take effect.

The ``axil_clk`` side learns that the ``clk`` domain is in reset from the
stretched reset register over a timed path.

Modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1, both clocks at 100 MHz). Clock gates are
wrapper instances of ``ICGx1_ASAP7_75t_R`` whose SE pin is driven by
``scan_en``. Scan uses SDFH flops, which have QN only, so chains invert. Chains
stay within one clock domain. The slice has four chains, the top's own logic
three (two on ``clk``, one on ``axil_clk``). Chains are stitched by location
after placement. Once the clock tree is built, each chain is reordered so that
the flops of one leaf net follow each other, because a shift path between two
leaves sees their skew and needs hold buffers.

Packet path
-----------

Ingress
~~~~~~~

The ``s_axis`` input register captures every beat that the port accepts.
``s_axis_tready`` is a register output, so ingress keeps a two-entry skid
buffer behind the input register. The first beat of a packet carries the
parser's flow hash in ``s_axis_tuser``. Bits [5:0] index the 64-entry slice
table, which gives the packet's slice. Ingress numbers packets with a 16-bit
sequence number that starts at 0 after reset and wraps.

Each beat becomes one row of the slice's window, whatever its byte count. The
byte count of a beat is:

* a beat with ``tlast`` = 0 carries 64 bytes, whatever ``tkeep`` says;
* a beat with ``tlast`` = 1 carries the number of consecutive ones of
  ``tkeep`` from bit 0 (0 to 64). Bytes above the first zero are dropped.

A beat whose ``tkeep`` is not a run of ones from bit 0 (a hole, or a non-last
beat with any zero) counts one KEEP_ERRORS. A last beat of zero bytes closes
its packet, and a single beat with ``tlast`` = 1 and ``tkeep`` = 0 is a
zero-length packet. A packet takes at most 256 beats, the whole window. Its
256th beat goes to the slice as its last beat with at most 63 bytes, so the
length stays within 16,383. The beats after it up to ``tlast`` are accepted and
dropped, and KEEP_ERRORS still counts them as it counts any other beat.

Ingress keeps a row credit count (256 at reset, one for each row of the
slice's window) and a packet credit count (32 at reset, one for each slot) for
each slice. The first beat of a packet leaves ingress only when its slice has a
packet credit and a row credit; every later beat needs a row credit. A beat
that waits for a credit holds back the ones behind it. A row credit returns
when its row retires (see Window). A packet credit returns when the packet's
last event has left the slice.

CONTROL.RUN = 0 stops ingress at the next packet boundary: the packet under way
is finished, and ``s_axis_tready`` then stays low until RUN is set.

Spine
~~~~~

.. list-table::
   :header-rows: 1

   * - bus
     - direction
     - width
     - contents
   * - payload
     - east
     - 541
     - valid, tag[2:0], first, last, bytes[6:0], seq[15:0], data[511:0]
   * - credits
     - west, one pair per slice
     - 2 x 8
     - credit_row, credit_packet (one-cycle pulses)
   * - events
     - east, one per slice
     - 65 x 8
     - evt_valid, evt_data[63:0]
   * - event credits
     - west, one per slice
     - 8
     - evt_credit (one-cycle pulse)
   * - configuration
     - east
     - 46
     - cfg_valid, cfg_addr[12:0], cfg_wdata[31:0]
   * - reset
     - east
     - 1
     - slice reset, registered

Latencies count clock edges. Ingress latency runs from the edge at which the
``s_axis`` input register captures a beat to the edge at which the slice's
window bank captures that beat's write. Event latency runs from the later of the
edge at which a slice's reporter loads its event output register and the edge at
which that event's packet becomes the next in order at the collector, to the
edge at which the top's output register loads ``m_evt_data``. Both are measured
with credits available and ``m_evt_ready`` high, and both must be at most 6 for
every slice. The wait for packet order belongs to the traffic and is reported
as a figure of its own.

.. list-table:: Ingress latency by column
   :header-rows: 1

   * - edge
     - columns 0 and 1
     - columns 2 and 3
   * - E0
     - ``s_axis`` input register
     - ``s_axis`` input register
   * - E1
     - ingress tag register
     - ingress tag register
   * - E2
     - slice input register
     - spine station at mid-die
   * - E3
     - window write
     - slice input register
   * - E4
     -
     - window write

.. list-table:: Event latency by column
   :header-rows: 1

   * - edge
     - columns 0 and 1
     - columns 2 and 3
   * - E0
     - reporter event register
     - reporter event register
   * - E1
     - spine station at mid-die
     - collector FIFO
   * - E2
     - collector FIFO
     - output register
   * - E3
     - output register
     -

Column ``c`` holds slices ``c`` (north) and ``c + 4`` (south). The credit
returns of columns 2 and 3 have one station, and so do the configuration bus and
the slice reset for those columns. The event credits need none: a collector
register drives them and each slice counts them at the edge after.

Collector
~~~~~~~~~

The collector keeps one FIFO of 24 events for each slice and gives each slice 24
event credits at reset. It releases the head whose sequence number equals the
expected one, one event per cycle, into the output register, which has a
two-entry skid so that ``m_evt_ready`` only loads registers. An event with
``last`` = 1 advances the expected number. Every packet produces at least one
event, so the expected number always advances. Each FIFO pop returns one event
credit to its slice.

Register storage and table writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers live in the ``clk`` domain. The AXI4-Lite slave takes one write
and one read at a time; when both are ready at the same edge the write goes
first, so the read returns the written value. Table writes are broadcast to all
slices on the configuration bus. They are accepted only while the block is
drained, and otherwise complete with SLVERR and change nothing. The block is
drained when all of these have held for 16 consecutive cycles:

* CONTROL.RUN = 0 and ingress is between packets;
* every row credit and packet credit of every slice is back at ingress;
* the collector FIFOs, the skid and the output register are empty.

A slot keeps its packet credit until its last event has left the slice, so with
every packet credit back no packet is left in a slice, and its prefilter,
scheduler and engines are idle. Rows of finished packets may still be retiring,
which reads no table. The 16 cycles cover an event that is still on the spine
when its packet credit arrives.

Slice
-----

slice_ingress
~~~~~~~~~~~~~

The slice input register captures a spine beat when ``spine_valid`` is high and
``spine_tag`` equals ``slice_id``. The beat is written into all four banks of
the row at the write pointer on the next edge; writes never wait. A first beat
takes the next packet slot, records its first row and sequence number, and
every beat adds its byte count to the slot's length. A last beat closes the
slot. The write pointer moves on by one row for every beat, so each packet
starts on a new row.

Window
~~~~~~

A byte of the window has a 14-bit position: row (8 bits), bank (2 bits) and
byte (4 bits). Byte ``o`` of a packet whose first row is ``r`` lies at position
``(64 r + o) mod 16384``. Each bank serves one access a cycle: the write first,
then the prefilter, then the engines in round-robin order. A read returns one
16-byte word.

Rows retire in order, at most one every other cycle, and each retired row goes
back to the top at once as a row credit. A row write takes all four banks for
its cycle, so beats on consecutive cycles stop the prefilter's fetch. Beats
that wait for returning credits come no closer than the credits, every other
cycle, and the prefilter fetches between them. Beats sent from credits that
the top already holds come on consecutive cycles: an idle slice takes a
whole-window packet in 256 cycles, so ingress does not wait for it. The
prefilter's queue of 8 words holds 16 cycles of scan, so a run of beats delays
the scan only by the part of it beyond 16 cycles. With packets of every size
sent at its first credit, a slice scans 8 bytes a cycle; a whole-window packet
that reaches an idle slice in one run is scanned behind it. The retire point
is the lowest of:

* the window start of every queued or running job;
* the position of every flagged offset not yet resolved by the literal table,
  less the longest reverse span (a configuration value), but never before the
  first byte of that offset's packet;
* the prefilter position (the first byte of its next word to scan) less the
  longest reverse span, but never before the first byte of the packet being
  scanned;
* the first byte of the oldest packet that is still open (not closed by its
  last beat).

So the rows of a closed packet retire behind its scan, while rows of an open
packet wait until it closes: row credits come back only for rows of closed
packets.

A row retires once the retire point lies beyond its last byte. A job never
spans more than 8,128 bytes, so its rows and the next 128 always fit in the
window behind it.

Prefilter
~~~~~~~~~

The prefilter scans packets in arrival order, 8 bytes a cycle (one lane per
byte), and waits for bytes that have not been written. A fragment is the 4
bytes that end at a byte offset ``p``; it exists for ``p`` >= 3 and never
crosses a packet boundary. With ``f`` = ``b[p-3] b[p-2] b[p-1] b[p]`` read as a
32-bit number with ``b[p]`` in bits [7:0] and ``b[p-3]`` in bits [31:24]:

* ``m1 = f ^ rotl(f, 5) ^ rotl(f, 14) ^ rotl(f, 23)``
* ``m2 = f ^ rotl(f, 9) ^ rotl(f, 19) ^ rotl(f, 27)``
* filter indices ``m1[8:0]``, ``m1[17:9]`` and ``m1[26:18]`` into bitmaps A, B
  and C;
* literal index ``m2[7:0]`` and fingerprint ``m2[19:8]``.

An offset is flagged when all three bitmap bits are set. Flags of one cycle go
as a group into a FIFO of 4 groups. The literal table is read once a cycle. For
the head group, the lowest flagged lane and every other lane with the same
literal index and fingerprint share each read. A read at index ``i`` returns an
entry; if it is valid and its fingerprint equals the lane's, every lane of the
set gives a hit, one hit a cycle. If the entry's continuation bit is set, the
entry at ``i + 1`` (mod 256) is read next for the same set. A repeated fragment,
such as a run of one byte, therefore costs one read a cycle group, not eight.

.. list-table:: Literal table entry (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62
     - continuation
   * - 61:60
     - class map
   * - 59:52
     - rule (0 to 255)
   * - 51:44
     - reverse start state
   * - 43:36
     - forward start state
   * - 35:24
     - fingerprint
   * - 23:12
     - reverse span in bytes (4 to 4,095, counting the anchor byte)
   * - 11:0
     - forward span in bytes (0 to 4,095, after the anchor byte)

A hit is (rule, anchor) with the entry's fields; the anchor is the offset ``p``
of the fragment's last byte. The rule compiler places each chain of entries with
one literal index at that index and the following ones, and rejects a rule set
that does not fit.

Scheduler
~~~~~~~~~

Hits become jobs in a FIFO of 16 jobs, in the order that the prefilter finds
them, which is packet order and anchor order within a packet. The window start
of a job is ``max(anchor - reverse span + 1, 0)`` within its packet. The head
job goes to the lowest free engine, one a cycle. An engine whose job will end
at the next edge for certain (its last byte one stage from the decision, no
forward phase to follow and an empty result register) counts as free one cycle
ahead, so its next job starts at the edge where the last one ends. A job that
ends early, at a dead state or an accept before its last byte, leaves its
engine idle for one cycle. Hits are not merged: two hits of one rule have different anchors and can give different
matches, so merging them could drop an event. When the job FIFO is full, the prefilter waits.

Jobs are dispatched in packet order, so every job of an older packet has been
dispatched before any job of a younger one, and a result held for a younger
packet can never block an older one.

DFA engine and match semantics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine has its own transition table, and all hold the same contents. The
table row is the current state, and its 128 bits are 16 next states of 8 bits;
next state ``k`` lies in bits ``[8k+7:8k]`` and is taken for a byte of class
``k``. The class of a byte is read from the job's class map one byte ahead. The
next state returns to the table address in one cycle, so the loop is one SRAM
read plus a 16-to-1 select of 8 bits.

A job runs two phases over its packet's bytes:

#. Reverse. Starting in the reverse start state, the engine takes the bytes at
   ``anchor``, ``anchor - 1``, and so on. When the next state is 255 (accept),
   the match start is the offset of the byte just taken. When it is 0 (dead),
   or when the byte at offset 0 or at ``anchor - reverse span + 1`` has been
   taken without reaching accept, the job ends with no match.
#. Forward. If the forward start state is 255, the match end is the anchor.
   Otherwise, starting in the forward start state, the engine takes the bytes at
   ``anchor + 1``, ``anchor + 2``, and so on, waiting for bytes that have not
   arrived. Accept gives the match end at the byte just taken. Dead, the
   packet's last byte or ``anchor + forward span`` taken without accept ends
   the job with no match. With no byte to take, the job ends with no match.

So each hit gives at most one match: the start nearest the anchor and the end
nearest the anchor. A rule is the pattern ``P F S``, where ``F`` is its 4-byte
fragment; the reverse DFA recognizes the reverse of ``P F`` and the forward DFA
recognizes ``S``, each stopping at its first accept. Two hits of one rule can
give the same start and end, and both are reported.

A rule's two DFAs use one class map and distinguish at most 16 classes of byte.
The compiler groups rules onto the four maps so that each map's classes separate
every byte that a rule of its group tells apart. With one shared map, five short
rules such as ``attack``, ``select``, ``union``, ``passwd`` and ``chmod`` already
need 17 classes; with four maps they fit easily. The compiler rejects a rule set
that needs more.

Each engine keeps a 16-byte line buffer and fetches the next word ahead.

Reporter and events
~~~~~~~~~~~~~~~~~~~

A slot is complete when its packet is closed, the prefilter has scanned it to
its end, every hit has become a job and every job has returned its result. The
oldest open slot is the head. The reporter keeps one held match for each slot
(its latest) and a pool of 96 queued matches shared by all slots, kept as one
list a slot in arrival order. A finished match waits in its engine's result
register, and the engine runs its next job meanwhile. The reporter takes one
match a cycle from the result registers:

* a match for a slot with no held match is held;
* a match for a slot with a held match moves the held one to the end of that
  slot's list and holds the new one; the head needs one free entry, any other
  slot two, so the last entry is kept for the head;
* without that room the match stays in the result register, and an engine
  whose next match is ready while its register is still full waits and takes
  no new job;
* the head's queued matches are sent in order, one a cycle, with ``last`` = 0;
* when the head completes with nothing queued, the reporter sends the held
  match with ``last`` = 1, or a no-match record if nothing was held, frees the
  slot (a packet credit) and moves to the next slot.

The choice of each event (a queued match of the head, its held match or its
no-match record) is registered with the head's one-hot slot and the entry
drained; the event is built from those registers in the next cycle and
written into the FIFO at the edge after, and the FIFO's room counts it from
the choice. A match that moves from a held place into the pool waits a cycle
in a register before its entry is written; its entry is claimed and linked
at the take, and an event that reads it is built no earlier than the cycle
after that write.

Events leave the slice only with an event credit, in packet order, through a
FIFO of 4 events into the event output register. A held match is sent with
``last`` = 1 only once the packet's scan and all its jobs have finished, so the
last flag is never early and never missing.

.. list-table:: Event (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 63:48
     - packet sequence number
   * - 47
     - last event of the packet
   * - 46
     - match (1) or no-match record (0)
   * - 45:43
     - slice
   * - 42:35
     - rule (0 in a no-match record)
   * - 34:19
     - match start offset; in a no-match record, the packet length
   * - 18:3
     - match end offset (0 in a no-match record)
   * - 2:0
     - 0

Within one packet, matches leave in the order in which their jobs finish. The
order between packets is strict.

slice_config
~~~~~~~~~~~~

The configuration bus carries 32-bit writes with a 13-bit word address. The
slice stages them into rows and writes a row into its SRAM on the write to the
row's last word. The staged words are shared by every row of a table, so a
row's words are written together, its last word last. A transition row goes
into all ENGINES tables at once. Tables are written only while the block is
drained, so a table write never meets a read. The class maps, the filter
bitmaps and the longest reverse span are flops, and none of the tables is
reset.

.. list-table:: Configuration address map (word addresses)
   :header-rows: 1

   * - address
     - contents
   * - 0x0000 to 0x01FF
     - literal table: entry ``a[8:1]``, word ``a[0]`` (0 is bits 31:0); written on word 1
   * - 0x0400 to 0x07FF
     - transition tables: state ``a[9:2]``, word ``a[1:0]`` (0 is bits 31:0); written on word 3
   * - 0x0800 to 0x087F
     - class maps: map ``a[6:5]``, bytes ``8 a[4:0]`` to ``8 a[4:0] + 7``, byte ``8 a[4:0] + j`` in bits ``[4j+3:4j]``
   * - 0x0880 to 0x08AF
     - filter bitmaps A (0x0880), B (0x0890) and C (0x08A0), 16 words each, bit ``32 w + j`` in bit ``j`` of word ``w``
   * - 0x08C0
     - longest reverse span of the rule set, bits [11:0]

Writes to other addresses are ignored.

Throughput
----------

Each slice scans 8 bytes a cycle, so eight slices scan 64, against 44.5 for
400 Gb/s at 1.125 GHz. Four engines confirm up to 4 bytes a cycle. A job of
``n`` bytes holds its engine for ``n + 5`` cycles (fetch and pipeline fill), so
40-byte jobs confirm 3.6 bytes a cycle, against 2.8 that full rate needs at half
coverage on an even load.

Events leave in packet order, so while one slice works on the block's oldest
packet the others keep what they finish after it: the packets in their slots
(32 a slice), their matches held or in the pool (96 a slice), and their events
in the reporter's FIFO and the collector (24 a slice). With packets dealt by
random flow hash, one slice takes more than its share over thousands of
cycles, its window of 16 KB holds up to about 2,000 cycles of its own
confirmation, and the other slices keep what they finish over that lead. With
every job matching over 49% of the payload, 200 random sequences of 1,500
packets gave 45.45 to 56.24 bytes a cycle (median 51.81; ``scripts/match_sweep.py``
on the RTL of 992bf8c), and
the bench judges three of them (Verification). Full rate therefore holds
while jobs cover half the payload or less. Engines wait for packet order only
while the pool is full and their result registers are taken.

Long packets dealt to the slices in turn reach each slice on consecutive
cycles while its window has room, and an idle slice takes a whole-window packet
without a wait. A closed packet under scan frees its rows behind the scan
(Window), so a slice's next packet, about eight packets later, finds the rows
that the scan has passed since, whatever the lengths. The bench's workload
(Verification) takes 56.79 bytes a cycle with 4,096-byte packets, 56.28 with
16,383-byte packets, and 47.01 with 160 packets whose lengths are drawn from
4,096 to 16,383 bytes (RTL of 05c4224).

A payload that is one repeated fragment costs one literal read a cycle group;
if that fragment is a rule's literal, every offset is a job, jobs cover the
whole payload and the rate falls to the engines' rate.

Derived sizes
-------------

DFA loop. The loop is the SRAM's clock-to-output (218 ps, typical view, plus 10%
derate: 240 ps), a 16-to-1 select of 8 bits (about 100 ps at SS), the choice
between the next state and a start state (30 ps) and the SRAM's address setup
(50 ps plus 10%: 55 ps). With 25 ps of uncertainty this is about 450 ps of the
888.9 ps period, which leaves about 400 ps for wire and the clock skew between
the table and the engine. Each engine therefore sits at its table's pin edge.

Slice outline. The macros are 8 x (16.72 x 84) plus 16.72 x 42 um at ENGINES = 4,
which is 11,940 um2. The outline is set at RTL freeze from the placed cell area
with scan, as (cells + taps + macros) / 0.56. The near tier holds the four banks
and the literal table in a row along the spine edge, 5 x 16.72 um plus channels.
The far tier holds the transition tables in facing pairs (MY and R0) with an
engine column between the two tables of each pair. The logic between the tiers
takes the rest of the height.

Spine channel. About 1,100 wires cross the busiest point of the spine (541
payload, 2 x 8 credit, 8 x 65 event and 46 configuration bits at the columns
next to the collector). On M4 and M6, at 36 of every 48 nm tracks usable, about
60 um of channel carries them with the stations. The bus plan gives the final
figure.

IR drop. The 3% limit is shared as 0.5% inside the slice and 2.5% in the top
grid, because the drops add. The macros alone are 8 mW for each 256 x 128 and
5 mW for each 256 x 64 macro, 69 mW a slice at ENGINES = 4, about 2.4 W/mm2
over the slice. The top's M8 and M9 pitch and its bump sources are planned for
about 3 W/mm2 over the slice rows. Both layers carry power alone, so their
straps are 2 um wide, the widest that the rules allow, with the 1 um spacing
of wide metal. M9 straps repeat every 21.6 um, half the bump pitch, and M8
straps every 10.8 um.

Bumps. Each rail's bumps sit on a square grid at a 43.2 um pitch, two M9 strap
pitches. The VSS grid is offset from the VDD grid by half a pitch in both
directions, so every VSS bump lies between four VDD bumps. Each bump lands on
an M9 strap of its own net and is modelled as a 16 um pad that feeds the strap
at its centre and at 7 um either side along it. The bumps belong to the
chip's array, which continues past the block, so every bump whose whole pad
lies over the die feeds the block. On the 1042.0 x 510.8 um die that gives 288
VDD bumps (24 columns, 12 rows) and 253 VSS bumps (23 columns, 11 rows), and
the chip's bump map must place them there. ``scripts/bumps.py`` writes them
from the top's power grid for the sign-off IR check.

Floorplan
---------

The spine runs east-west through the middle of the top, with four slices north
(R0) and four mirrored slices south (MX). Ingress and the AXI4-Lite slave sit in
the west region, the collector and output in the east region. The east
region is 41.5 um wide, twice the least region width, with its cells planned
at 35% utilization in a block centred on the spine, which makes the die
905.5 x 476.3 um. At half that width and 50%, the collector filled its part of
the region to 70% and global routing was still clearing overflow after 33
minutes (runs/2026-12-21-top-route.rst). Plain channels between slices in a
row are at most 10 um. Slice pins sit on the spine edge
(south in R0, north in MX) on vertical layers (M5), in the order of the spine
buses. The slice width and every x position are multiples of the common pitch of
the site and of M5; its height is an even number of rows and a multiple of the
horizontal pitches, so both orientations land on the top's rows and tracks.

Slices route M1 to M6 and carry their supply pins on M6. The top routes signals
up to M7, and M8 and M9 carry power only, fed at bump positions. MX reverses the
order of each VDD and VSS strap pair of the slice, so the top crosses the
slices' M6 pins with M7 straps and reaches M8 and M9 from there.

SLVT is at most 32% of cells at each level.
