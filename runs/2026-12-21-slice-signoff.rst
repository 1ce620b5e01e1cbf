Slice global route again, detailed route, repair, hand-off and sign-off
======================================================================

The slice's clock tree database of 15bdb84 (runs/2026-12-21-slice-route.rst)
was taken on from global route by the committed flow, in ``build/flow``:
``make rex_slice-grt`` at 6 threads, then ``make rex_slice-route`` at 8.

Hold buffers in the port band
-----------------------------

The first global route missed setup by 772 ps on ``spine_data`` inputs into
``u_ingress.in_data_q``. A scratch session on the clock tree database read
the cause:

- The tree stage had left 10,041 hold buffers (``hold*``), up to seven
  ``BUFx2`` on each such input. At the fast corner the reference register of
  the port budgets is clocked at 265.3 ps and ``in_data_q[182]`` at 306.5 ps,
  41 ps later, behind the lane's clock gate; with 8 ps of uncertainty, 4 ps
  of hold time and the 15 ps margin, each input needs about 70 ps.
- The seven buffers of ``spine_data[182]`` stand within 15 um of each other
  and of the pin, in the lowest rows of the port band. The router's guides for
  their nets reach 100 um into the core and back (132 to 163 guide boxes a
  net), so that each ``BUFx2`` drove 42 to 44 fF.

The global-route stage of the slice (``flow/rex_slice/grt_hooks.tcl``) now
removes the tree stage's hold buffers and repairs hold again before the first
global route, with the platform's delay cells ``HB1xp67`` to ``HB4xp67``
freed for hold repair only, so that the router meets every hold cell in its
full congestion passes. In the scratch session:

.. code-block:: text

   hold buffers in 4_cts: 10041
   [INFO RSZ-0026] Removed 10041 buffers.
   worst slack min -110.03          (4,058 endpoints)
   hold repair in 248 s
   worst slack min -31.86           (fakeram addr_in[4], RSZ-0064)
   hold cells by master: HB4xp67_ASAP7_75t_R 4303 BUFx2_ASAP7_75t_R 143

``spine_data[182]`` now takes two ``HB4xp67`` and its port buffer.

Global route
------------

The stage took 2,545 s. Global route had no overflow, at 37.7% usage (M2
43.2%, M3 52.9%, M4 26.7%, M5 32.0%, M6 29.0%) and 1,052,432 um, against
1,074,977 um before. Setup repair left -9.5 ps; the second hold repair found
29 endpoints. The stage's own report after the incremental reroute:

.. code-block:: text

   worst slack max -32.32
   worst slack min 3.15
   tns max -104.81
   Design area 25158 um^2 60% utilization.

against -772.3 ps, +2.2 ps and 25,637 um2 before. The worst path runs from
``u_prefilter.u_lookup.gf_rd_q[1]`` into ``addr_in[1]`` of the literal
table's SRAM, whose 50 ps hold took an ``HB4xp67`` of 139 ps at SS. Cells by
threshold: LVT 30.8%, RVT 59.2%, SLVT 10.0%.

Fill placed 122,774 cells in 81 s.
