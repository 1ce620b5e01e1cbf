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

Detailed route
--------------

The first detailed route of this database had fill placed ahead of it
(``make rex_slice-route THREADS=8``, files of f6dbde9). Its first pass took
85 minutes and left 53,679 violations; its second pass reached 10% in 9
minutes with the same count and was stopped. Fill now goes in after routing,
as in the platform's flow, and the route ran again at 12 threads (files of
6ee4f96). The first pass took 58:40 and left 53,635 violations, so fill had
made no difference to them:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Corner Spacing       0      0      0      0      0      3      0      0      0      0
   CutSpcTbl            0      0      0      0    417      0    517      0    344      0
   EOL                  0   3810      0    638      0    279      0     46      0      9
   Metal Spacing      188   1145      0   4968      0    475      0    437      0    197
   Recheck             32   4105      0   2928      0   1366      0    546      0     97
   Short                0   3437    100   1339     51    453    112    578     66    407
   eolKeepOut           0  20880      0   1967      0   1417      0    245      0     36
   Total wire length = 876627 um.

At about an hour a pass, the route could not end within the session, and it
was stopped at the start of its second pass. Two thirds of the violations lie
on M2 and a fifth on M3, while global route had left M4 to M6 at 27 to 32% of
their capacity. The slice's global route therefore holds back more of M2
(0.55) and M3 (0.45) and less of M4 to M6 (0.2), against 0.25 on every layer
before, and ran again from the clock tree database.

Global route with M2 and M3 held back
-------------------------------------

The stage ran again at 8 threads (2,922 s) with the new adjustments. Global
route still had no overflow, and moved about a third of M2's demand and a
fifth of M3's up:

.. list-table::
   :header-rows: 1

   * - layer
     - demand at 0.25 on every layer
     - demand with M2 0.55, M3 0.45, M4 to M6 0.2
   * - M2
     - 327,121 (43.2%)
     - 210,831 (50.2%)
   * - M3
     - 516,327 (52.9%)
     - 402,480 (59.7%)
   * - M4
     - 206,706 (26.7%)
     - 289,113 (36.5%)
   * - M5
     - 260,148 (32.0%)
     - 357,689 (43.2%)
   * - M6
     - 192,516 (29.0%)
     - 242,485 (32.3%)
   * - wire
     - 1,052,432 um
     - 1,058,809 um

The stage's own report after the incremental reroute:

.. code-block:: text

   worst slack max -9.53
   worst slack min -1.26
   tns max -17.23
   Design area 25165 um^2 60% utilization.

The setup miss is still the literal table's SRAM address; the hold miss is
an SRAM input of window bank 3 (``g_engine[3].u_engine.req_word_q[9]``).
Cells by threshold: LVT 30.7%, RVT 59.3%, SLVT 10.0%.

Detailed routing of this database (files of ce71826, 13 threads) was stopped
in its first pass, when the session landed. Its checkpoints against those of
the route at 0.25 on every layer (12 threads):

.. list-table::
   :header-rows: 1

   * - first pass
     - 0.25 on every layer
     - M2 0.55, M3 0.45, M4 to M6 0.2
   * - 30%
     - 12,419 violations at 8:26
     - 10,485 violations at 6:31
   * - 60%
     - 23,726 violations at 23:51
     - 19,535 violations at 20:37

The thread counts differ (12 and 13), so the times are not a clean
comparison; the violation counts are 16 to 18% lower.

First pass cut short
--------------------

At about an hour a pass, the router cannot reach a clean slice inside one
session, and a route that is stopped leaves nothing behind. For a first look
at the routed block, the route stage now takes ``ROUTE_END_ITER``, and
``make rex_slice-final ROUTE_END_ITER=0 ECO_REPAIR=0`` (files of 3a0d807,
13 threads for the route, 10 for the rest) ran the first pass only, then fill,
extraction and hand-off without post-route repair:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 44255.
   Total wire length = 870196 um.
   Total number of vias = 1157004.
   [INFO ANT-0002] Found 0 net violations.
   route  3520 s
   fill  64 s
   routed: setup -47.5 ps, hold -7.6 ps

The pass gave the same 44,255 violations as the full route stopped in its
second pass, so the router repeats exactly at 13 threads. The markers of
``route_drc.rpt`` by kind and layer:

.. list-table::
   :header-rows: 1

   * - kind
     - layer
     - markers
   * - end-of-line keep-out
     - M2
     - 8,911
   * - recheck
     - M2
     - 3,822
   * - metal spacing
     - M3
     - 3,095
   * - recheck
     - M3
     - 2,836
   * - end-of-line spacing
     - M2
     - 2,586
   * - recheck
     - M4
     - 1,585
   * - short
     - M2
     - 1,386

On its extracted wires, the setup miss has moved from the literal table to
the engines: ``g_engine[2].u_engine.state_q[1]`` into
``g_engine[3].u_engine.len_q[6]`` misses by 47.5 ps (TNS -1,184 ps), and the
hold miss (-7.6 ps) is a literal table group register into
``u_prefilter.u_lookup.lk_base_q[3]``. Cells by threshold: LVT 28.0%, RVT
62.6%, SLVT 9.4%. The figures rest on wires that still break the rules in
44,255 places, so they are estimates of the clean route.

The routed slice (``runs/images/rex_slice_final.png``):

.. image:: images/rex_slice_final.png
   :width: 360
