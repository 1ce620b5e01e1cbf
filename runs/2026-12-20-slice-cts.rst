First clock tree and global route of the slice
==============================================

The slice was synthesized, placed with its four chains stitched, and taken
through the clock tree and global route by the committed flow of commit
5bf62a3 (``make rex_slice-final``, 4 threads, in ``build/flow``). Timing is at
SS and FF at once in the flow's sessions, with the functional SDC and, from the
clock tree on, the port budgets counted from the registers' mean arrival.

Placement
---------

The chains hold 3,533 and 3,534 flops each, with 5,521 to 6,860 um of wire.
Placement met timing (WNS +4.4 ps, TNS 0). Since ``scan_en`` and
``test_mode`` are no longer held by case analysis during ``repair_design``,
both nets got a buffer tree. An older placement that still had them unbuffered
reached global route with ``scan_en`` as one net of 14,383 pins.

Clock tree
----------

The tree builder ran with BUFx12f, BUFx8 and BUFx4f in LVT, clock wires
estimated on M5, and the nine SRAM clock pins detached. Afterwards each SRAM
was hung on the free tree's net that came nearest the registers' mean arrival
within reach, and given delay buffers up to it. Nearly every register sits
behind a clock gate, so the free tree has few leaves, and the SRAM pins were 27
to 230 um from theirs. The long wires gave most of the delay, and 6 buffers
were added. The project's tree report:

.. code-block:: text

   clk  registers late   14134 pins  insertion 400.0 to 522.2 ps, mean 476.7, spread 122.2
   clk  registers early  14134 pins  insertion 209.4 to 274.5 ps, mean 245.8, spread  65.1
   clk  macros    late       9 pins  insertion 340.3 to 428.9 ps, mean 407.4, spread  88.6

The free tree reaches its leaves about 180 ps before the registers behind
clock gates get their clock, and the SRAMs still arrive 70 ps early on average.

After repair the slice stood at setup WNS -45.9 ps (TNS -1,925 ps) and hold
WNS -62.1 ps, with 11,041 hold buffers inserted (3.3% of area) and 10,985
endpoints found failing hold before repair. The setup misses are ``rst_n`` into
the engines' synchronous resets; the input arrives 400 ps after the mean clock
and must reach every register of the slice::

  rst_n -> g_engine[0].u_engine.hot_q[2]     -45.9 ps
  rst_n -> g_engine[2].u_engine.hot_q[2]     -44.9 ps

Before the payload register got one clock gate per lane, a trial on the older
RTL missed by 82 ps at the single gate's enable (``u_ingress.u_data_gate``),
which took its clock 200 ps early from the top of a 512-flop tree.

The hold misses are skew, not short paths. At FF the worst is
``u_config.g_bitmap[0].g_word[5].word_q`` (clock 262 ps) into
``u_config.wdata_q`` (clock 404 ps) through one hold buffer, at -103 ps.

Global route
------------

Global route had no overflow (37.4% of the resources on M2 to M6). Repair with
the routed parasitics found a setup WNS of -514.6 ps on
``g_engine[2].u_engine.t2_byte_q[2]`` and left -286.6 ps over 602 endpoints.
Hold repair then started on 5,299 endpoints and had not ended after 90 minutes,
so the run was stopped there, with no detailed route. Repair after global route
reroutes each change incrementally, which makes hold repair at this stage far
slower than after the clock tree.

Fixes that followed
-------------------

- The slice's reset pipeline ends in a register inside the slice (commit
  9b1bb95), which takes ``rst_n`` off the engines' reset paths.
- A leaf-balancing step was tried: every leaf buffer whose registers arrive
  early gets delay buffers ahead of it, up to the 90th percentile of the leaves.
  On a copy of the repaired clock-tree database it took the register spread at
  SS from 159 to 86 ps with 1,689 buffers, before legalization. In a full clock
  tree stage on the RTL of 9b1bb95 (scratch folder) it added 2,956 buffers, and
  after legalization the spread was 157 ps (514 to 671 ps), wider than without
  it, with 10,506 endpoints failing hold before repair. It is not in the flow.
  The first version counted the clock gates' own clock pins as registers and
  delayed the gated leaves twice, which made the spread 240 ps.

What was not checked
--------------------

This record ends at global route. The SRAMs have a typical view only, so their
own delays are estimates with 10% derates either way.
