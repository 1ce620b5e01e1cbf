Slice clock tree, global route and detailed route
=================================================

The slice was synthesized from the RTL of 9b1bb95 and taken from placement to
the routed database by ``make rex_slice-final`` in ``build/flow`` (placement
at 4 threads, later stages at 8). The first clock tree on this RTL, like the
one recorded for 5bf62a3, left 11,000 hold buffers and SRAM clock wires of up
to 230 um, and its global route missed setup by 424 ps. Three changes followed.

Scan chains reordered by clock leaf
-----------------------------------

Of the 11,041 hold buffers of the first tree, 8,109 drove an SI pin. Chains
stitched by location alone change leaf net at about every second flop, and
every such link sees the skew between two leaves. The clock tree stage now
reorders each chain after the tree is built (``flow/lib/reorder.tcl``): the
leaves follow the chain's old route, and within a leaf each flop goes to the
nearest one left. The project's report of the reorder::

   input         clock   length leaves    leaf changes         wire um
   scan_in[0]    clk       3533    433   2608 ->    432    6834 ->   20591
   scan_in[1]    clk       3534    492   1751 ->    491    7339 ->   12498
   scan_in[2]    clk       3534    497   2245 ->    496    5499 ->   15178
   scan_in[3]    clk       3534    472   2372 ->    471    6580 ->   23958

The chains' wire grows from 26,252 to 68,743 um, about 6% of the slice's
routed wire. A first version kept the old order within each leaf and gave
81,000 um.

SRAM clock pins joined at the nearest load
------------------------------------------

The SRAM clock pins used to join the tree net whose driver lay nearest, and
most drivers sit far from their loads, so the branches were 27 to 230 um long.
Distance now counts to a net's nearest load, within 40 um, and the branches
are 12 to 40 um. The tree walk also passes the tree builder's delay buffers,
which had hidden the register tree from the search.

Results after the clock tree
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 5bf62a3 (runs/2026-12-20-slice-cts.rst)
     - this run
   * - register insertion at SS, late
     - 400.0 to 522.2 ps (spread 122.2)
     - 443.5 to 586.1 ps (spread 142.6)
   * - SRAM clock pins, mean
     - 407.4 ps against 476.7
     - 529.7 ps against 511.8
   * - endpoints failing hold before repair
     - 10,985
     - 4,077
   * - hold buffers
     - 11,041
     - 261
   * - hold WNS after repair
     - -62.1 ps
     - -34.0 ps
   * - setup WNS and TNS after repair
     - -45.9 ps, -1,925 ps
     - -2.4 ps, -4.7 ps

Hold repair stopped with RSZ-0064 after 261 buffers. The worst miss is a
shift link between two leaves (``g_engine[2].u_engine.t4_accept_q`` into
``u_class_map.g_word[12].word_q[23]/SI``), whose clocks come from the
register tree and from the clock gates' tree. The tree builder builds these
two from the root apart, so they share no path and OCV counts in full.

Global route
------------

The first global route of this clock tree had no overflow (40.3% of M2 to M6),
but its parasitics put setup at -424.2 ps on
``g_engine[2].u_engine.t2_byte_q[0]``, against -2.4 ps with placement
estimates. That register takes a byte of the window banks' read data, and its
nets run from the near tier to the far tier over 100 to 200 um, on whatever
layer the router found free. Repair took it to -183.3 ps over 27 endpoints.
Hold repair on placement estimates then fixed 2,025 endpoints with 2,689
buffers (hold WNS +15.0 ps), and the legalization that followed crashed in
``grt::GlobalRouter::addDirtyNet``: the router's incremental mode had started
after the hold buffers were added, so it did not know their nets. Incremental
mode now starts ahead of that repair.

Global routing with ``-resistance_aware -critical_nets_percentage 10`` on the
same clock tree database (a trial session with the slow corner only) gave a
setup WNS of -31.2 ps and TNS of -927 ps before any repair, on SRAM address
inputs, against -424.2 ps and -22,099 ps. Both options are in the flow.

The committed stage (15bdb84 files) then ran in full. Global route took 30
minutes with no overflow (38.3%, 1,074,977 um). Repair took setup from -33.7 to
+5.3 ps. Hold repair on placement estimates found 2,023 endpoints and inserted
1,717 buffers. After the incremental reroute, the stage's own report reads:

.. code-block:: text

   worst slack max -772.28
   worst slack min 2.22
   tns max -5387.38
   Design area 25637 um^2 61% utilization.

Every miss is a ``spine_data`` input into ``u_ingress.in_data_q``. Hold
repair had put up to seven ``BUFx2`` hold buffers on each of these inputs.
With the routed wires some of them drive 42 to 44 fF at 300 to 360 ps of
slew, and the path takes 1,126 ps. The placement estimates hid those wires.
A repair round on the routed database, with setup repair allowed to remove
or resize hold buffers, comes next.

Fill placed 120,666 cells. Detailed routing was started on this database
(10 threads) and was still in its first pass, with 36,419 violations at 90%,
after 80 minutes, when the session ended.

What was not checked
--------------------

Timing in these sessions loads the slow and fast corners together, which
OpenSTA warns about for some FF arcs (STA-1111). The SRAMs have a typical view
only, so their delays are estimates with 10% derates either way.
