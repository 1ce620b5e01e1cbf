Top: wider east region, trunk balanced after its repair, global route
=====================================================================

The top's stages in this record ran on slice views written from the slice's
clock tree database (``SLICE_VIEW_STAGE=4_cts``, slow-view latency 461.2 ps),
from the top's synthesized netlist of 15bdb84, at 4 threads unless stated.
The two trial runs below ran in build folders of their own
(``build/flow_top2``, ``build/flow_top3``) with the stage scripts called in
order, so that the top of runs/2026-12-21-top-cts.rst stayed in ``build/flow``
until they were judged.

First global route stopped
--------------------------

Global route of the top of runs/2026-12-21-top-cts.rst (east region 20.7 um
wide) ran its overflow passes for 33 minutes and was stopped at pass 9 of 50,
as it had been at the end of the session before. A routing-demand map (RUDY)
of that clock tree database read over 100% along the spine's centre line
from column 1 east and over the whole east end of the spine, and across the
corners of slices 3 and 7 beside the collector. Cell area in 20 x 20 um bins
was 65 to 70% in every bin of the east region from y = 180 to 300 um, while
the spine's own cells filled only the band from 220 to 240 um, at about 30%.

Wider east region
-----------------

The east region now has a width and a utilization of its own
(``east_min_width`` 41.472 um, ``east_utilization`` 0.35, in
``flow/chemung_rex/setup.tcl``). The outline grows from 884.736 to
905.472 um; the west region, channels and slices are unchanged. Placement
(``build/flow_top2``, 1,031 s):

.. code-block:: text

   worst slack max -5.07
   tns max -5.07
   Design area 344752 um^2 80% utilization.

against -151.0 ps and -80,696 ps before. Routing-demand maps of the two
clock tree databases (the second try below), drawn the same way:

.. image:: images/chemung_rex_rudy_east20.png
   :width: 400

.. image:: images/chemung_rex_rudy_east41.png
   :width: 400

The first (east region 20.7 um) is red along the spine's centre from column 1
east and over the east end; the second (41.5 um) stays under about 80% along
the spine but for a spot at column 0 and the two corners where the spine meets
the collector.

Clock tree in two tries
-----------------------

Two changes went into the top's clock tree stage:

- Port registers (``pad_port_registers`` in ``flow/lib/trunk.tcl``): every
  register that a data port reaches, or that reaches one, and whose clock
  comes more than 50 ps before the registers' mean, gets delay buffers at its
  clock pin up to that mean. The specification allows 44 ps (5% of the
  period), so registers between 44 and 50 ps early are not padded; that is a
  known gap of this setting.
- Hold repair uses the delay cells, as in the slice (``flow/lib/hold.tcl``).

The first try (``build/flow_top2``, 3,417 s) buffered long clock wires after
the taps were padded. The repair put up to five ``BUFx16f`` on trunk
segments, which moved every tap but its own: the slowest trunk input rose to
1,295 ps, the mean insertion to 1,778 ps, and the tree stage ended at setup
-545.3 ps (TNS -494,517 ps) and hold -615.9 ps (``s_axis_tkeep[29]`` into
``u_ingress.in_keep[29]``). It was not routed.

The stage now buffers long clock wires before it measures the taps, and sets
every net of the trunk, the taps and the delay chains dont_touch once they are
balanced (419 nets). The second try (``build/flow_top3``, 3,919 s):

.. code-block:: text

   Clock trunk: 13 taps, 3 repeaters
   clkbuf_tap_column_7: input 567.2 ps, registers 1096.5 ps
   port registers: 715, 41 of them more than 50 ps before the mean of 1093.2 ps, 38 delay buffers
   clock nets kept as balanced: 419
   clk       registers late    8142 pins  insertion   999.8 to  1161.2 ps, mean  1107.2, spread  161.5
   clk       macros    late       8 pins  insertion   620.7 to   637.6 ps, mean   628.9, spread   16.9
   axil_clk  registers late     131 pins  insertion  1128.0 to  1163.3 ps, mean  1137.3, spread   35.3

The slices' clock pins (``macros``) at 628.9 ps and the view's 461.2 ps put
their registers at 1,090 ps, 17 ps before the top's mean. After repair:

.. code-block:: text

   worst slack max -91.76
   worst slack min -58.34
   tns max -4231.69
   Design area 345724 um^2 80% utilization.

Setup misses are in ingress (``u_ingress.in_select`` through the dealing
logic, 24 cells deep); the hold miss is a shift link into
``u_ingress.spine_data[390]``. Cells by threshold: LVT 50.4%, RVT 41.5%,
SLVT 8.1%. The chains were reordered by leaf (leaf changes 3,224 to 542 and
3,039 to 569; chain wire 10,046 to 34,036 um and 9,939 to 74,059 um).

Global route of the second try
------------------------------

The global route of that database did not end: it was stopped at pass 29 of
its 50 overflow passes after two hours. Each time a pass left overflow, the
router took the non-default rule off one clock net of the collector and began
its passes again:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_collector.g_slice\[1\].g_entry\[2\].entry_clk

A short route of the same database (``build/trial``, three overflow passes,
congestion allowed, non-default rules taken off the tree's nets below the
trunk) gave the congestion map at once:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2590461        764688           29.52%            13 /  1 / 15031
   M3             3016092        454110           15.06%             1 / 11 / 3211
   M4             2373045        596271           25.13%            10 /  1 / 10361
   M5             2158994        239384           11.09%             2 /  5 / 1109
   M6             1479435        252926           17.10%             6 /  1 / 3388
   M7             1517129         21417            1.41%             1 /  1 / 16
   Total         13135156       2328796           17.73%            33 / 20 / 33116

Binned by 50 x 40 um, every overflow lay between x = 800 and 900 um and
y = 160 and 290 um, the spine's east end. The collector's cells, 1,625 um2
after synthesis and about 2,700 um2 after repair and the tree, sat in
y = 180 to 300 um at about 58% of the 41.5 x 112 um region.

Third try: a taller region
--------------------------

With the region planned at 0.2 (41.5 x 196 um) and a placer density of 0.4,
placement gave +8.6 ps and the tree, with the bands on their own trunk (see
below), setup -50.4 ps (TNS -2,211 ps) and hold -63.9 ps. The collector's
cells then stood above and below the spine as well, and the short route of
that database overflowed by 113,415 (M2 41,085, M4 36,136, M3 23,649), again
only at the east end, over the corners of slices 3 and 7 and in the region.
The cells beside the slices need horizontal tracks that only the 41.5 um
strip has, so height made it worse. The full global route was stopped.

The tree of this try hangs the top's own clock sinks on a trunk of their own.
Padded at each band's tap, the 500 ps or so by which the bands follow the
slice pins is not common to two bands, and the tree stage's worst path
(``u_ingress.in_select[29]`` into ``u_ingress.packet_taken[7]``, -91.8 ps)
lost about 85 ps of it to OCV. The bands' trunk now starts at a root buffer
at the clk pin, and the delay that every band needs (13 buffers, 307 ps) goes
ahead of that root:

.. code-block:: text

   clkbuf_pad_bands: 13 delay buffers, at 306.7 ps against 298.3
   clk       registers late    8142 pins  insertion  1015.0 to  1234.8 ps, mean  1129.1, spread  219.8
   worst slack max -50.36
   worst slack min -63.90
   tns max -2211.41

The ingress paths are met now. The worst setup paths are the slices' reset
from the mid-die station (-50.4 ps) and ``s_axis_tdata`` into
``u_ingress.in_data``, where hold repair put two ``HB4xp67`` on the input
(one drives 10.5 fF at a 191 ps slew).

Fourth try: a wider region
--------------------------

The region is now as tall as in the second try and twice as wide
(82.9 x 112 um, planned at 0.175), with a placer density of 0.3, and the die
is 946.9 x 476.3 um. Placement gave +11.6 ps.
The tree (2,677 s at 4 threads):

.. code-block:: text

   clkbuf_pad_bands: 14 delay buffers, at 324.1 ps against 316.7
   clk       registers late    8142 pins  insertion   995.8 to  1209.0 ps, mean  1132.5, spread  213.1
   clk       macros    late       8 pins  insertion   645.9 to   678.7 ps, mean   664.3, spread   32.8
   axil_clk  registers late     131 pins  insertion  1133.8 to  1231.4 ps, mean  1155.3, spread   97.6
   worst slack max -64.06
   worst slack min -2.92
   tns max -1305.36

The worst setup paths now run from the collector: ``evt_credit[4]`` to
slice 4 at the far west end (-64.1 ps), and ``m_evt_ready`` into the output
register (-54.4 ps), whose 64 bits are spread across the wider region. SLVT
is 6.8% of the top's cells.

A short route of this database (three overflow passes, congestion allowed):

.. code-block:: text

   M2             3134497        837263           26.71%            13 /  1 / 9407
   M3             3645808        557463           15.29%             1 / 11 / 1468
   M4             2879492        643872           22.36%            12 /  1 / 6862
   M6             1790707        208657           11.65%             9 /  1 / 1554
   Total         15899316       2476077           15.57%            36 / 21 / 19570

The overflow fell from 33,116 to 19,570, and 17,819 of it is horizontal. It
now lies between x = 835 and 865 um, the last 30 um of the spine channel
before the region (which starts at 864 um), and the east half of the region
has none. The nets named most often are the event buses (``evt_data``), the
collector's ``release_data`` and ``m_evt_data``, so logic that feeds the
output register sits at the region's west edge or outside it, and every
event bus and its release path squeeze through the 60 um channel there. The
full global route of this database was still in its overflow passes when
the session landed. Next: hold the release logic and the output register at
the region's east side by the m_evt pins, and spread the event buses over
the channel's height before the region.
