First placement of the top
==========================

The top was synthesized with ``rex_slice`` as a black box (26,458 cells, 8,270
flops, 62 clock gates, 12.1% SLVT) and placed against the abstract and timing
view that the placed slice gives (``make rex_slice-views``). Timing is at SS with
the functional SDC, ideal clocks and placement parasitics.

Floorplan
---------

The outline is 884.736 x 476.280 um. Four slices of 204.336 x 207.360 um sit in
the north row (R0) and four in the south row (MX), with 8.64 um channels between
them, which are kept free of cells. The spine channel between the rows is
60.48 um high. The west region (ingress, registers, resets) and the east region
(collector and output) are 20.736 um wide, the least that the ports need, since
their cells (3,013 and 1,625 um2) fit easily. Packet input, AXI4-Lite, clocks,
resets and scan sit on the west edge, the event output on the east edge.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - cells
   * - first placement (flow files before commit bafdbd2)
     - -269.2 ps
     - -3,199 ps
     - 31,633 placed, 47.2% LVT, 44.3% RVT, 8.5% SLVT

The five worst paths all start at ``m_evt_ready``:

.. list-table::
   :header-rows: 1

   * - slack
     - endpoint
   * - -269.2 ps
     - ``u_collector.match_pulse``
   * - -268.1 ps
     - ``u_collector.sent_pulse``
   * - -53.6 ps
     - ``u_collector.skid_read[0]``
   * - -52.1 ps
     - ``u_collector.m_evt_data[36]``
   * - -51.8 ps
     - ``u_collector.m_evt_data[39]``

The input arrives 400 ps after the clock edge, and the path then crosses
several hundred microns of buffered wire (single stages of 80 to 150 ps), so the
collector's output registers were placed far from the east edge, pulled west by
the eight event buses. Every path that does not start at ``m_evt_ready`` met
timing, the worst at +31.6 ps (the stretched reset into the AXI4-Lite
registers).

Second run
----------

The committed flow (24536b4) holds the collector in an east region during
global placement and releases it before legalization, because the legalizer
kept new port and repair buffers out of it. The top then placed at WNS
-92.4 ps and TNS -3,965 ps (8.9% SLVT), and ``m_evt_ready`` no longer appears
among the failing paths. The five worst paths all start at
``u_collector.match_pulse`` and end in the MATCHES counter
(``u_regs.u_match_count.value``):

.. list-table::
   :header-rows: 1

   * - slack
     - endpoint bit
   * - -92.4 ps
     - 29
   * - -88.4 ps
     - 13
   * - -87.8 ps
     - 30
   * - -87.3 ps
     - 31
   * - -86.4 ps
     - 15

The pulse spends about 575 ps on buffered wire crossing the die from the east
region to the register block in the west, then about 290 ps in the counter's
carry. The flow cannot remove this.

Third to fifth runs
-------------------

``rex_counter`` now registers its count pulse before the adder, so the pulse
has a whole cycle to cross the die. Placed again with the scan chains stitched
after global placement, the top failed in a new place (WNS -91.8 ps, TNS
-10,348 ps, 431 endpoints): the collector's release logic between the eight
FIFO heads. Its flops had been held in the east region, a strip 20.7 um wide
and as tall as the die, and the m_evt pins were spread over the whole east
edge, so the collector stood 400 um tall and the release paths carried wires
of 110 to 150 ps::

  u_collector.expected[7]  ->  u_collector.head_data[177]      -33.3 ps
  u_collector.expected[7]  ->  u_collector.expected_next[10]   -55.7 ps

The east region is now only as tall as its cells need at 50% (20.7 x
156.9 um, centred on the spine), and the 66 m_evt pins sit four M4 tracks
apart beside it. With that floorplan the collector met timing, and the worst
paths ran from the clk reset stretch register into the AXI4-Lite and collector
registers (WNS -81.4 ps, TNS -2,587 ps). Their first gate had an output slew
of 1,393 ps::

  u_reset.stretch/QN   62.2 ps
  _30190_/Y (NOR2x1)   22.3 ps, slew 1393.5 ps

The other input of that gate is ``test_mode``, which both SDC modes hold by
case analysis. Neither ``buffer_ports`` nor ``repair_design`` touches a held
net, so ``test_mode`` and ``scan_en`` drove all their loads unbuffered. The
placement script now frees the two ports while ``repair_design`` runs. The
fifth run placed at WNS -13.1 ps and TNS -50.8 ps (7.7% SLVT), with the
reset stretch register into ``s_axil_awready``, ``s_axil_wready``, ``w_full``
and ``aw_full`` as the only misses.

The third run used the committed flow of 8088658 in ``build/flow``. The fourth
and fifth ran the flow files of the working tree in a scratch folder, against
the views of the slice placed at 0557d78, whose ``scan_out`` is still tied
low, so that run held ``u_slice*/scan_out`` at 0 in its SDC as before.

Next
----

Place the top again on the routed slice's views, whose chains are stitched,
and build its clock tree.
