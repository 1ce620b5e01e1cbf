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

Detailed route and hand-off
---------------------------

The first detailed route (12 threads) ran the router's first pass only, as the
slice's did, and stopped with its violations in:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17316.
   cpu time = 04:27:29, elapsed time = 00:25:33, peak = 14954.99 (MB)

A full route was started first and stopped at the start of pass 1, since its
length was not known; the first pass repeated exactly (17,316 both times).
Fill, extraction with the post-route repair off, DEF, netlist, SPEF and a
267 MB GDS with the eight slice layouts followed. The post-route stage read,
with the flow's constraints (``scan_en`` free):

.. code-block:: text

   routed: setup -255.0 ps, hold -59.8 ps

On the final netlists of this top and of the slice (route cut after its first
pass):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/latency.py``
     - 8 of 8 slices pass: ingress 3 edges (columns 0 and 1) and 4 (columns 2 and 3), event 3 and 2
   * - ``scripts/reset_xcheck.py``
     - 7 control outputs known from 64 to 127 cycles after reset (64 checks pass)
   * - ``scripts/scan_shift.py``
     - 35 of 35 chains shift (32 through the slices, 4,070, 4,069 and 128 flops in the top's own)
   * - ``scripts/bus_report.py``
     - 128 slice buses traced, no feedthrough, 41,361 of 41,389 nets routed (doc/bus_report.rst)

Layout of the routed top:

.. image:: images/chemung_rex_final.png
   :width: 600

GDS writer
----------

A first run of ``signoff`` on this GDS found the four south slices out of
place (LVS ``gds/cells``). Their LEF names the layout by ``FOREIGN``, so the
DEF reader places an empty cell, and for the flipped orientation (FS) it put
each slice one block height below its row (y = -206.8 to 0.5 um). It also
found 26 short M2 segments of the router missing, the same count as in the
slice's GDS; KLayout warns that it joins paths whose first or last segment is
shorter than half their width. Its ``joined_paths`` option keeps such
segments, but the slice's GDS had not been written after 30 minutes with it
(3 minutes without). A move of the placeholders' instances onto their DEF
locations after the read was still running on the top after 30 minutes, and
may have taken standard cells too. Both were dropped for this session, so the
GDS of this record has both faults.

Slice route rounds
------------------

The slice's route stops after the router's first pass (44,255 violations,
about an hour). ``rex_slice_ROUTE_ROUNDS`` now continues it from the saved
wires, one round a process (``flow/lib/reroute.tcl``). Four tries on the
slice's first-pass database, at 8 threads, none run to its end:

.. list-table::
   :header-rows: 1

   * - round opened with
     - result
   * - ``detailed_route -droute_end_iter 4`` on the routed database
     - passes 0 to 2 keep routed nets (rip-up mode INCR); stopped between 10 and 20% of pass 0 with ``DRT-1231`` (pin ``u_reporter.g_held[11].match_q[22]/D`` has no access point)
   * - the router stepped (``-single_step_dr``), first pass in mode INCR
     - the same ``DRT-1231``
   * - stepped, first pass at offset -2 in mode ALL (the schedule's pass 1)
     - crash in ``FlexDR::initDR_mergeBoundaryPin``
   * - stepped, first pass at offset 0 in mode ALL (pass 0's settings)
     - past 10% of the pass in 6 min 41 s (14.7 GB), then stopped to free memory for the top's route

A round therefore opens with a full pass at offset 0 in mode ALL, which costs
about as long as the first route, and then steps through the schedule's
passes that it names. No round has yet run to its end, so the slice's
sign-off still stands on the first pass.

Top sign-off
------------

``signoff run signoff/chemung_rex.toml --record`` on this top (files of
96cd6b9) had judged every check but routing and drc when this record was
written; those two were still running, so the run has no verdict yet. The
structure check passes with the response bits and the unused ``tuser`` bits
listed. The misses, each in ``signoff/pending``:

.. code-block:: text

   fail setup/func/SS: -0.25497 ns, u_regs.slice_table[59] QN to u_collector.g_slice[7].g_entry[1].entry[38] SI; 513 of 21089 endpoints miss
   fail setup/shift/SS: -0.24016 ns, rst_n to u_regs.req_word[5] D; 506 of 21122 endpoints miss
   fail hold/func/SS: -0.054103 ns, s_axis_tdata[406] to u_ingress.in_data[406] D; 154 of 21085 endpoints miss
   fail hold/shift/SS: -0.15275 ns, scan_in[33] to u_ingress.in_keep[46] SI; 157 of 21119 endpoints miss
   fail port_skew/func/SS/clk: 0.087736 ns (at most 0.044445), u_ingress.in_data[21] CLK at 1.057, mean 0.9696
   fail slew/func/TT: 107.47 ps (at most 60), u_ingress.in_data[1] CLK; 10 of 8273 pins over
   fail slew/func/SS: 204 pins over; worst u_station.evt_data_out[161] D 3.271 ns (at most 0.32)
   fail drop/VSS: 3.2543 % (at most 2.5), 22.8 mV at u_slice4 (122.904, 105.327)
   fail gds/cells: u_slice4 to u_slice7 are not at their place in the GDS

The station's event register for slice 4's bit 33 stands at x = 903.6 um in
the east region, and its D net from the slice pin at x = 20.7 um has no
repeater. VDD's drop passes with its 231 bumps; VSS, with 210, does not. The
hold misses come from ingress's gated input registers, whose clock comes
88 ps after the mean.

Flat timing
-----------

``scripts/flat_timing.tcl`` (the top's and the slice's final netlists, each
slice's extracted parasitics by path) ran for each mode and corner, by hand,
since ``scripts/flat_timing.py`` reads the top's sign-off report, which did
not exist yet. Its first run stopped on its own check, which found 32 cells
named ``u_slice*`` (tie cells among them) for 8 slices; it now takes the cells
of rex_slice. Against the worse of the two levels' own sign-off slack:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flat setup (ps)
     - flat hold (ps)
     - worse level, setup
     - worse level, hold
   * - func SS
     - -274.8
     - -46.2
     - -255.0 (top)
     - -54.1 (top)
   * - func FF
     - +102.6
     - -19.8
     - not read
     - -28.1 (top)
   * - shift SS
     - -240.2
     - -102.5
     - -240.2 (top)
     - -152.8 (top)
   * - shift FF
     - +236.2
     - -62.6
     - not read
     - -65.4 (top)

The FF setup slack of the top's own run was not printed (it passed) and its
report had not been written, so those two differences are not given.
