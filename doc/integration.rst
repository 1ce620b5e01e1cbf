Integration notes
=================

Chemung-REX goes to the chip as one hard block, ``chemung_rex``, of 1041.984 x
510.840 um. It routes signals on M1 to M7 and carries its power grid on M8 and
M9. Packet input and the AXI4-Lite slave have their pins on the west edge and
the event output on the east edge. The eight slices inside it are hard blocks
of their own (``rex_slice``), and they are delivered with it for flat timing.

The block is not signed off yet. The README lists what is open and which run
each figure comes from.

Hand-off set
------------

``make handoff`` builds both levels from the checkout and collects the views
in ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - chemung_rex
     - rex_slice
   * - layout
     - ``6_final.gds``
     - ``6_final.gds``
   * - abstract
     - ``chemung_rex.lef``
     - ``rex_slice.lef``
   * - timing, one file a corner (SS, TT, FF)
     - ``chemung_rex_{slow,typical,fast}.lib``
     - ``rex_slice_{slow,typical,fast}.lib``
   * - netlist
     - ``6_final.v``
     - ``6_final.v``
   * - parasitics
     - ``6_final.spef``
     - ``6_final.spef``
   * - constraints
     - ``chemung_rex_func.sdc``, ``chemung_rex_shift.sdc``
     - ``rex_slice_func.sdc``, ``rex_slice_shift.sdc``, ``rex_slice_budgets.sdc``

Each Liberty view is written in a session with its corner alone, from the
SDC without its driving cells, because the chip supplies its own drivers. The
SRAMs have a typical view only, so their timing and power are estimates at
every corner.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - function
     - shift
     - notes
   * - ``clk``
     - 888.9 ps (1.125 GHz)
     - 10 ns
     - core clock
   * - ``axil_clk``
     - 1,777.8 ps
     - 10 ns
     - the chip's divide-by-two of ``clk``, rising on every other ``clk`` rising edge

The crossings between ``clk`` and ``axil_clk`` are timed as synchronous paths
of one ``clk`` period, so the two clocks must reach the block's pins in phase.
The block's own trees balance ``axil_clk`` to ``clk`` at the registers that
cross.

Port timing
-----------

The budgets are the external delays that the block's SDC assumes, counted from
the mean clock arrival at the block's registers. Every minimum is 0. The SDC
finds that mean with the sign-off command's own SDC procedures: input delays
count from the mean as a number (``mean_clock_arrival``) in a session with one
corner, such as sign-off and the block's timing views, and from the register
nearest the mean (``at_mean_arrival``) in the flow's sessions with two;
output delays always count from that register. A chip-level tool without
these procedures must read the mean from the block's timing view or its clock
report instead.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``s_axis_*``, ``s_axis_tready``
     - ``clk``
     - 360
     - 360
   * - ``m_evt_ready``, ``m_evt_valid``, ``m_evt_data``
     - ``clk``
     - 400
     - 400
   * - ``s_axil_*``
     - ``axil_clk``
     - 890
     - 890
   * - ``scan_in[33:0]``, ``scan_out[33:0]``
     - ``clk``
     - 400
     - 400
   * - ``scan_in[34]``, ``scan_out[34]``
     - ``axil_clk``
     - 890
     - 890

Resets
------

``rst_n`` and ``axil_rst_n`` are asynchronous, active low, and each passes a
three-stage synchronizer on its own clock. A reset pin needs no timing with
respect to either clock. Each reset pin must stay low across at least four
rising edges of its own clock (``clk`` for ``rst_n``, ``axil_clk`` for
``axil_rst_n``). The path from the pin to its synchronizer is bounded at one
``clk`` period. No port accepts a transfer while the logic behind it is in
reset, and the specification (Clocks, resets and modes) gives the behaviour of
each reset alone.

Test
----

In shift mode (``scan_en`` and ``test_mode`` high) every register takes its
scan input, every clock gate is open and the reset synchronizers are bypassed.
There are 35 chains. Chains 0 to 31 run through the
slices (four a slice), 32 and 33 through the top's ``clk`` registers, and 34
through its ``axil_clk`` registers. Outside shift mode ``scan_in`` must be held
low and ``scan_out`` is not sampled. Shift runs at 100 MHz on both clocks.

Power
-----

The block runs from one 0.7 V supply, VDD and VSS. Its power grid is fed from
the chip's bump array on M9. Each rail's bumps sit on a 43.2 um grid over the
M9 straps of that rail, with the VSS grid offset by half a pitch in both
directions, and every bump whose 16 um pad lies over the block is counted:
288 VDD and 253 VSS bumps (``signoff/chemung_rex.bumps.toml``). The chip's
bump map must provide them. The static IR drop limit of 3% per rail is shared
as 2.5% in the top's grid and 0.5% inside a slice.
