Chemung-REX interface
=====================

All ports of both levels are listed here with the registers and the outcome
wherever two requests meet on one address or resource. Every output port of
``chemung_rex`` and of ``rex_slice`` is driven straight from a register, scan
outputs aside.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``axil_clk``
     - in
     - 1
     -
     - west
     - ``clk`` divided by two, rising edges on every other ``clk`` rising edge
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - west
     - AXI4-Lite reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     - beat accepted when high with ``tvalid``
   * - ``s_axis_tdata``
     - in
     - 512
     - ``clk``
     - west
     - payload, byte 0 in bits [7:0]
   * - ``s_axis_tkeep``
     - in
     - 64
     - ``clk``
     - west
     - byte valid, bit ``i`` for byte ``i``
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a packet
   * - ``s_axis_tuser``
     - in
     - 32
     - ``clk``
     - west
     - flow hash, read on the first beat of a packet
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[15:0]``
     - in, out, in
     - 1, 1, 16
     - ``axil_clk``
     - west
     - write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axil_clk``
     - west
     - write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     - 1, 1, 2
     - ``axil_clk``
     - west
     - write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[15:0]``
     - in, out, in
     - 1, 1, 16
     - ``axil_clk``
     - west
     - read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axil_clk``
     - west
     - read data
   * - ``m_evt_valid``
     - out
     - 1
     - ``clk``
     - east
     - event valid
   * - ``m_evt_ready``
     - in
     - 1
     - ``clk``
     - east
     - event accepted when high with ``m_evt_valid``
   * - ``m_evt_data``
     - out
     - 64
     - ``clk``
     - east
     - event, format in the specification
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - scan shift enable; opens every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 35
     - ``clk``, ``axil_clk``
     - west
     - chain inputs: [4s+3:4s] slice ``s``, [33:32] top ``clk``, [34] top ``axil_clk``
   * - ``scan_out``
     - out
     - 35
     - ``clk``, ``axil_clk``
     - west
     - chain outputs, numbered as ``scan_in``

Port timing, from the specification: ``s_axis_*`` 360 ps, ``m_evt_*`` 400 ps and
``s_axil_*`` 890 ps both ways against the mean clock arrival, driven by
``BUFx2_ASAP7_75t_R`` with a 2 fF load.

The scan ports are timed in shift mode only, at 100 MHz with 4 ns each way.
Outside shift mode ``scan_in`` must be held low and ``scan_out`` must not be
sampled, so neither is timed at the functional clock.

Slice ports
-----------

All slice ports sit on the spine edge, on M5.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered in the top. Beats are
       captured from the second edge at which ``rst_n`` is high.
   * - ``slice_id``
     - in
     - 3
     - tied in the top for each instance
   * - ``spine_valid``
     - in
     - 1
     - beat valid on the payload bus
   * - ``spine_tag``
     - in
     - 3
     - slice that the beat is for
   * - ``spine_first``, ``spine_last``
     - in
     - 1, 1
     - first and last beat of a packet
   * - ``spine_bytes``
     - in
     - 7
     - valid bytes of the beat, 0 to 64, from byte 0
   * - ``spine_seq``
     - in
     - 16
     - packet sequence number, on every beat
   * - ``spine_data``
     - in
     - 512
     - beat payload
   * - ``credit_row``
     - out
     - 1
     - one row retired (one-cycle pulse)
   * - ``credit_packet``
     - out
     - 1
     - one packet slot freed (one-cycle pulse)
   * - ``evt_valid``
     - out
     - 1
     - event on ``evt_data``; one per cycle at most, each uses one event credit
   * - ``evt_data``
     - out
     - 64
     - event
   * - ``evt_credit``
     - in
     - 1
     - one event credit returned (one-cycle pulse); 24 credits at reset
   * - ``cfg_valid``
     - in
     - 1
     - configuration write
   * - ``cfg_addr``
     - in
     - 13
     - configuration word address
   * - ``cfg_wdata``
     - in
     - 32
     - configuration data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - chain inputs and outputs

Registers
---------

Byte addresses on ``s_axil``. Every register is 32 bits wide and every access
is a whole word: a write with ``wstrb`` other than 4'b1111 completes with SLVERR
and changes nothing. Addresses that are not listed, or not a multiple of 4,
complete with SLVERR, reads returning 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0000
     - CONTROL
     - RW
     - 0
     - bit 0 RUN: 1 deals packets, 0 stops ingress at the next packet boundary; other bits read 0 and ignore writes
   * - 0x0004
     - STATUS
     - RO
     - live
     - bit 0 DRAINED (table writes are accepted), bit 1 STOPPED (RUN = 0, the last beat accepted ended its packet, and ingress holds no beat); other bits read 0.
       The first OKAY read after a reset of the ``clk`` domain returns STOPPED = 1 unless RUN has been set since,
       and DRAINED reads 1 once the drain condition has held for 16 cycles.
   * - 0x0008
     - PACKETS
     - RO
     - 0
     - packets dealt to a slice (counted as the first beat leaves ingress), wrapping
   * - 0x000C
     - EVENTS
     - RO
     - 0
     - events sent on ``m_evt``, wrapping
   * - 0x0010
     - MATCHES
     - RO
     - 0
     - match events sent on ``m_evt``, wrapping
   * - 0x0014
     - KEEP_ERRORS
     - RO
     - 0
     - beats whose ``tkeep`` is not a run of ones from bit 0, counted as the beat leaves ingress, wrapping
   * - 0x0100 to 0x011C
     - SLICE_TABLE0 to 7
     - RW
     - entry ``8w + j`` = ``j``
     - slice of flow-hash index ``8w + j`` in bits ``[4j+2:4j]`` of word ``w``; other bits read 0
   * - 0x8000 to 0xFFFC
     - TABLES
     - WO
     -
     - configuration word ``(address - 0x8000) / 4``, broadcast to every slice; SLVERR unless DRAINED

A read of TABLES completes with SLVERR and returns 0. A write to a read-only
register completes with SLVERR and changes nothing. The counters, the slice
table and CONTROL live in the ``clk`` domain, so while that domain is in reset
every access completes with SLVERR.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI4-Lite write and read ready at the same ``axil_clk`` edge
     - the write is performed first; a read of the same register returns the new value
   * - AW and W arrive at different edges
     - each is held until the other arrives; ``awready`` (``wready``) stays low until the held one is used
   * - a new access while a response waits for ``bready`` or ``rready``
     - that channel's ready stays low until the response is taken
   * - table write while not drained, or during a stop with a beat in flight
     - SLVERR, no slice sees it
   * - CONTROL.RUN set while a table write is under way
     - the accesses are performed one at a time, in the order above, so the table write completes first
   * - slice table written while a packet is being dealt
     - the packet keeps the slice that its first beat looked up; the new entry serves later packets
   * - window bank: write, prefilter and engines in one cycle
     - the write first, then the prefilter, then the engines in round-robin order; a loser retries the next cycle
   * - two engines finish at one edge
     - the reporter takes one result a cycle, lowest engine first; the other engine holds its result
   * - collector FIFO heads
     - only the head whose sequence number equals the expected one is released; its order against other slices' heads is free only in that they can never carry the same sequence number
   * - two credit returns or events at one edge
     - each slice has its own wires, so nothing is lost
   * - ``tkeep`` hole in a last beat
     - the run of ones from bit 0 gives the byte count; KEEP_ERRORS counts one
   * - ``tkeep`` other than all ones in a beat that is not last
     - the beat carries 64 bytes of ``tdata``; KEEP_ERRORS counts one
   * - last beat with ``tkeep`` = 0 (null last beat)
     - a row of 0 bytes that closes the packet
   * - one beat with ``tlast`` = 1 and ``tkeep`` = 0
     - a zero-length packet, which produces one no-match record of length 0
   * - ``m_evt_ready`` low for a long time
     - events back up into the collector FIFOs, then the slices, whose slots fill; ingress then waits for packet credits and ``s_axis_tready`` falls
