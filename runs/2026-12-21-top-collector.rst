Top: collector gates in the east region, first route
====================================================

The top's stages in this record ran from its synthesized netlist of 15bdb84
on the slice views of the routed slice (``SLICE_VIEW_STAGE=6_final``, the
route cut after its first pass, slow-view latency 449.6 ps), at 4 threads up
to global route and 12 for detailed routing.

Collector gates outside the region
----------------------------------

The short global routes of the earlier tries overflowed in the last 30 um of
the spine channel before the east region (runs/2026-12-21-top-route.rst).
Of the 5,501 congested cells of the last one, 4,273 named only unnamed
synthesized nets. Tracing them in that database showed why: the region
held the cells whose names match ``u_collector*``, but flat synthesis names
only registers and clock gates by their module. The collector's read
multiplexers (seven FIFO entries into each of the 512 head bits) and its
release logic have names like ``_09353_``, were not in the region's group, and
global placement kept them out of the region, at its west edge along the
slices' spine edges (y = 210 and 265 um, x = 800 to 845 um). Every entry output
and every head input then crossed the channel's last 30 um.

The floorplan stage now adds to the east group every gate whose loads are all
east cells or east ports, until no more join:

.. code-block:: text

   East cells: 4473 by name, 9175 by their loads
   East region 82.944 x 174.150 um
   east cells (flops as scan)             2525.5 um2    (1624.5 before)

The region grows from 112 to 174 um in height at the same utilization
(0.175); the outline stays 946.9 x 476.3 um. After placement, cells in
20 x 20 um bins between x = 740 and 860 um (the channel's east end) come to
13 um2 in all, and the region's bins hold about 100 um2 each.

Global route
------------

.. code-block:: text

   M2             3133267        753076           24.03%             0 /  0 /  0
   M3             3645808        335173            9.19%             0 /  0 /  0
   M4             2879492        503066           17.47%             0 /  0 /  0
   M6             1790707        318652           17.79%             0 /  0 /  0
   Total         15898086       2161921           13.60%             0 /  0 /  0

The full global route (50 overflow passes allowed) ended after one extra
pass with no overflow, in 7 minutes 49 seconds; the stage took 1,458 s with
its repairs. The tree's nets below the trunk now route at the default rule,
so the router has no rule to take off one net at a time.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - SLVT
   * - placement
     - +3.3
     - 0
     - not judged
     - 6.2%
   * - clock tree
     - -103.6
     - -4,713
     - -84.8
     - 7.8%
   * - global route
     - -231.6
     - -21,609
     - -30.2
     - 8.4%

Two causes lie behind the misses after the tree.

Clock wires estimated at two resistances
----------------------------------------

The tree stage balances the taps with clock wires estimated on M5
(``set_wire_rc -clock -layer M5``); the later stages estimate them at the
platform's clock resistance, about 2.7 times higher. On the clock tree
database the bands' trunk then reads up to 280 ps later at its east end:

.. code-block:: text

                                    platform RC   M5 RC
   clkbuf_trunk_bands_5/A               1020.5    779.5
   clkbuf_tap_band_7/A                  1259.8    990.3
   u_collector.evt_credit[4] CLK        1396.0   1117.4

With the platform's estimate the collector's band sits 280 ps behind the
registers' mean, which is the -318 ps of ``evt_credit`` into slices 0 and 4
and the -119 ps hold into the collector's pulse and output registers that a
timing run of the global-route database reported with ``scan_en`` held at 0.
The global-route stage repaired hold on placement estimates with that clock,
so part of its hold buffers follow a clock that the routed trunk may not
have. The post-route repair is
therefore off for this first route, and the stage's hold repair is to use the
tree stage's clock estimate.

Scan links across the die
-------------------------

The chains on clk are stitched out and back from the west edge, and the
reorder by clock leaf then follows each leaf's mean place along the old
chain. Two links already crossed the die before the reorder (834 um from
``u_collector.g_slice[2]`` to ``u_ingress``), and after it the chains' wire
rose from 11,657 to 32,431 um and from 12,577 to 98,176 um. The scan flops'
setup check on SI holds in functional mode too (one of its arcs has no
condition on SE), so such a link is a functional setup path. The worst at
the global-route stage:

.. code-block:: text

   u_collector.g_slice[3].g_entry[6].entry[32] -> u_ingress.in_data[260]/SI   -437.3 ps

Links must stay short: the leaves are to be ordered along the chain's route
by place, not by their mean place in the old order.
