First placement of the slice
============================

The slice went through synthesis, floorplan, power grid, scan-flop swap and
placement with timing repair (``make rex_slice-place``, 4 threads) at
ENGINES = 4, on the RTL of commit 93e51bf. Timing is at SS with the functional
SDC: 5% derates on cells and nets, 10% on the SRAMs, 25 ps setup uncertainty,
ideal clocks and placement parasitics.

Floorplan
---------

The outline comes from the synthesized cell area with flops at their scan size
(11,348 um2) plus the macros (11,938 um2), over 56% utilization: 41,582 um2,
laid out as 204.336 x 207.360 um (764 rows). The near tier holds the four window
banks and the literal table in R0 along the spine edge, with a 10.8 um band of
port logic in front of them. The far tier holds the four transition tables in
two facing pairs (MY, R0) with a 12.1 um engine column between the tables of a
pair. All 670 signal pins sit on the spine edge on M5, in spine-bus order.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - failing endpoints
     - design area
     - utilization
   * - first placement
     - -4.4 ps
     - -15.7 ps
     - 5, in the DFA engines
     - 23,446 um2
     - 56%
   * - after the last RTL changes and a repair pass after legalization,
       repeated on a clean checkout of commit 0557d78 by ``make ci``
     - +3.3 ps
     - 0
     - 0
     - 23,621 um2
     - 56%

The five worst paths after the last run all end in engine 2's class decode
(``g_engine[2].u_engine.t2_byte_q`` to ``hot_q``) with 3.3 to 4.2 ps of slack.
The next-state loop (table read, 16-to-1 select, table address) is not among
them. Cells are 30.1% LVT, 59.7% RVT and 10.2% SLVT.

What was not checked
--------------------

Clocks are ideal, so hold and clock skew are not judged yet, and there is no
global route, so congestion is judged only from the placement density. The
floorplan check found the slice's supply pins on M2 as well as M6, because
pdngen added the ends of the followpin rails to the pins. The power grid stage
now keeps only the M6 shapes, which the next placement of the slice picks up.
