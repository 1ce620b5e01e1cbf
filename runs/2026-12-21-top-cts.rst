Top placement and designed clock tree
=====================================

The top was placed and given its clock tree by the committed flow of 15bdb84
(``make chemung_rex-cts SLICE_VIEW_STAGE=4_cts``, 4 threads, in
``build/flow``), against slice views written from the slice's clock tree
database. Those views have estimated wires, and their slow corner puts the
slice's mean register latency at 461.2 ps behind its ``clk`` pin.

Placement
---------

Placement ended at WNS -151.0 ps and TNS -80,696 ps, against -13.1 ps on the
views of a slice without chains. The worst paths lie in the collector
(``u_collector.head_data`` into ``u_collector.expected_next``, through three
wire buffers inside the collector), and the slices' timing views now carry
their chains. Two scan changes came first:

- The slices' ``scan_in`` pins were timed as full-speed endpoints 800 um from
  the west pins (-415.6 ps into ``u_slice7/scan_in[0]`` in a scratch run). The
  functional SDC now holds ``scan_in`` low (the interface specification
  requires it outside shift mode) and leaves ``scan_out`` untimed there. A
  false path from ``scan_in`` instead left the 32 slice pins unconstrained.
- ``scan_out[31:0]`` got port buffers, which ``buffer_ports`` had left out
  because a slice pin drives them.

Clock trunk
-----------

The stock tree gave a mean insertion of 1.9 ns over the 885 um die. The trunk
now runs from the ``clk`` pin along the west edge to the spine and east along
it, with a repeater every 100 um, 4 taps for the slice columns and 7 for the
110 um bands of the top's own sinks (band 6 has none). The tree builder builds
only the band trees, the gated trees and ``axil_clk``. Each tap is then padded
until its registers meet the latest of them:

.. code-block:: text

   Clock trunk: 11 taps, 5 repeaters
   clkbuf_pad_clkbuf_tap_band_0: 42 delay buffers, at 1068.8 ps against 1061.0
   clkbuf_pad_clkbuf_tap_column_1: 20 delay buffers, at 778.0 ps against 778.5
   clkbuf_pad_clkbuf_tap_column_7: 0 delay buffers, at 842.9 ps against 841.7
   clkbuf_delay_axil_clk: 49 delay buffers, at 1350.9 ps against 1342.0

   clk       registers late    8142 pins  insertion  1065.6 to  1303.7 ps, mean  1173.1, spread  238.1
   clk       macros    late       8 pins  insertion   594.6 to   718.5 ps, mean   661.7, spread  123.9
   axil_clk  registers late     131 pins  insertion  1193.3 to  1210.7 ps, mean  1204.3, spread   17.4

The east column sets the target: its slices' clock pins are 842 ps down the
trunk, so their registers sit at about 1,300 ps, and every band is delayed up
to that. The slices' pins average 661.7 ps, which with the 461.2 ps of the view
puts their registers 50 ps before the top's mean. In a scratch run, a first pad
loop measured the delay of a buffer at the band's registers. The ingress skid
flops had no clock arrival there (CTS-0179), the estimate came out near zero
and a band got 273 buffers. Padding now measures the tap's own input.

The top's chains were reordered by leaf like the slice's: leaf changes fell
from 3,487 and 3,297 to 504 and 508, and the wire of chain 33 grew from 8,620
to 50,885 um, because its leaves lie along the whole spine.

After repair, setup is -295.4 ps (TNS -158,486 ps over 1,507 endpoints) and
hold -0.38 ps after 9,935 hold buffers. The worst setup path runs from
``m_evt_ready`` into ``u_collector.m_evt_data[56]``: the input is timed from
the registers' mean arrival, while the capturing register's early clock is
225 ps before it. With 1.17 ns of insertion, the 5% derates alone cost about
110 ps on every path between branches.

What this shows
---------------

The trunk balances the levels, but a fishbone from the west pin makes the
insertion 1.2 ns, because the east columns wait for the whole trunk and
everything else is padded to them. A trunk fed at the die's centre (an H-tree
from mid-spine) would reach every tap in about 400 ps. That, and the
collector's placement, are the next changes. SLVT is 10.6% of cells.

Global route of this tree (d44bbfb files) was started and was still in its
overflow iterations (the ninth of 50) an hour later, when the session ended.
