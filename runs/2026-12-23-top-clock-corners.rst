Top clock trees along the spine (runs E to H)
=============================================

Every result below comes from ``build/`` on the machine of the previous run
records (15 cores, 47 GB). Run D's port paths at the two ends of the block
failed in opposite directions at the slow and the fast corner. The cause was
the clock trunk, and runs G and H replace it with two balanced trees.

Cause
-----

A timing session on run D's sign-off database and parasitics
(``build/signoff/chemung_rex_D``) measured the clock at every register of a
data port, against the mean arrival of all the top's registers, from which
the port budgets count:

.. list-table::
   :header-rows: 1

   * - registers
     - SS (mean 985.6 ps)
     - FF (mean 598.4 ps)
   * - ``s_axis_tdata`` (west end)
     - +12 to +47 ps
     - -25 to +5 ps
   * - ``s_axis_tkeep`` (west end)
     - +36 to +40 ps
     - -6 to -2 ps
   * - ``m_evt_data`` (east end)
     - -12 to -3 ps
     - +19 to +25 ps

The west end is 40 ps later than the east end at SS and 35 ps earlier at
FF. The trunk ran from the ``clk`` pin at the west edge along the spine, with
a repeater every 100 um, and the taps near the pin were held back by up to 32
delay buffers. The trunk's stages are mostly wire: one BUFx12f stage with its
100 um took 33.1 ps at SS and 27.8 ps at FF. A delay buffer is all cell:
18 ps at SS and 9.8 ps at FF. Balanced at SS on the tree stage's estimate,
the two ends could not stay together at FF.

The event port paid for it twice. At FF the east registers are late, so hold
repair put delay on ``m_evt_ready`` (an HB4xp67 of 164.7 ps at SS and two
BUFx2), and at SS the same registers are early, so the path then failed
setup by 139.6 ps in run D's sign-off and by 180.9 ps at run E's global
route. Paths from an input port that count from a reference register get
no credit for the clock path that they share with the capture register, so
5% OCV on an insertion delay of about 1.1 ns leaves them about 110 ps less
at SS and makes the hold need at FF about 65 ps larger than on a register
path.

Fix
---

Run G builds two trees along the spine (``build_spine_tree`` in
``flow/lib/trunk.tcl``). A feed runs from the ``clk`` pin to the middle of the
spine, and from there each tree halves its span at each level down to its
taps, so every tap is reached through the same repeaters and the same length
of wire. One tree has a tap for each slice column (4 taps, 2 levels, pitch
216.7 um) and the other a tap for each of eight equal bands of the top's own
clock sinks (7 taps, one band being empty, 3 levels, pitch 115.2 um). Both
hang on the one feed, so OCV leaves out its delay on every path between a
slice and the top. At the tree stage the tap inputs of G agreed within
2.4 ps on the column tree and 15 ps on the band tree, where the trunk had
spread them over 400 ps before the delay buffers.

In run G the ingress registers, below the clock gate ``u_ingress.in_clk``,
came up to 46.2 ps after the mean at SS: the tree builder balances a gated
tree only against the gate's clock pin. Run H therefore measures a band that
holds port registers at those registers when it pads the bands.

Port registers against the mean arrival of all registers, on the tree
stage's placement estimates (``cts.tcl`` sessions with both corners):

.. list-table::
   :header-rows: 1

   * - registers
     - G, SS
     - G, FF
     - H, SS
     - H, FF
   * - ``s_axis_tdata``
     - -4.0 to +46.2
     - -0.1 to +43.2
     - -30.0 to +7.5
     - -14.3 to +21.2
   * - ``s_axis_tkeep``
     - +34.1 to +37.7
     - +30.4 to +33.9
     - -4.6 to -1.0
     - +8.4 to +12.0
   * - ``m_evt_data``
     - -0.8 to +14.9
     - +1.0 to +10.5
     - -11.9 to -7.7
     - -5.0 to -2.2
   * - slice ``clk`` pins
     - -398 to -382
     - -231 to -222
     - -419 to -403
     - -243 to -234

The slices' registers lie 425.7 ps (SS) and 262.3 ps (FF) behind their
``clk`` pins (the slice's latency files), so in run H they are clocked 7 to
23 ps after the top's mean at SS and 19 to 28 ps after it at FF. Slices 3
and 7 are 15 ps later than the others: their tap got one delay buffer that
it did not need.

.. list-table::
   :header-rows: 1

   * - stage
     - run E
     - run G
     - run H
   * - tree, setup
     - -232.4 ps, TNS -54,341 ps
     - -201.2 ps, TNS -56,482 ps
     - -183.1 ps, TNS -44,257 ps
   * - tree, hold
     - -32.5 ps
     - -36.6 ps
     - -29.5 ps
   * - clk insertion (late), mean and spread
     - 1,094.3 ps, 179.1 ps
     - 1,137.7 ps, 156.6 ps
     - 1,160.1 ps, 195.4 ps

Run E routed
------------

Run E (ffc44e0, the trunk, with the 200 um wire limit) was routed in this
run: 0 violations after pass 23 (pass 3, which rips up every window, took
3,724 s at 8 threads). After extraction and threshold swaps its flow timing
reads setup -134.4 ps (TNS -7,380 ps) and hold -7.3 ps. The worst paths are
all ``m_evt_ready`` into ``m_evt_data`` through the hold cells described
above. The event bus's long wires, which cost run D 263.7 ps, no longer
appear among them. Run E was not signed off.

Run H at global route
---------------------

Global route of run H has no overflow (M2 at 23.8%, M4 at 16.7%). Setup
repair on the router's parasitics took setup from -123.2 ps to +4.9 ps
(``u_regs.u_event_count``). Hold repair, on placement estimates as at every
global route of this flow, then found 591 endpoints and put 287 buffers in,
and setup went back to -168.1 ps on ``m_evt_ready``:

.. code-block:: text

   1081.5   u_station.east_data[132]$_DFF_P_/CLK   (reference register, late)
    400.0 1481.5 ^ input external delay
     34.4 1556.8 ^ hold52513/Y (BUFx2_ASAP7_75t_R)
     80.3 1637.1 ^ hold52515/Y (BUFx2_ASAP7_75t_R)
    158.5 1932.7 v hold52641/Y (HB4xp67_ASAP7_75t_R)
           956.1   u_collector.m_evt_data[53]$_DFFE_PP_/CLK (early, one period on)
      0.0          clock reconvergence pessimism
   -168.1   slack (VIOLATED)

The two clock arrivals differ by 125 ps, and no reconvergence credit is
given, although the reference register and the capture register share the
feed and the band tree's root. About 100 ps of the 125 is the OCV on the
full insertion delay described under Cause, and the rest is skew between the
two bands. Hold repair at global route
was also tried on the router's parasitics (run H2, from run H's tree stage):
it found 553 endpoints at -45.9 ps and took about 75 minutes on one thread,
with the router following every buffer. It ended at setup -158.4 ps (TNS
-11,332 ps) and hold -10.2 ps, against run H's -168.1 ps (-13,004 ps) and
-3.7 ps, with ``m_evt_ready`` still the worst. That gain does not pay for its
time, so it is not in the flow, and run H was routed.

Run H routed and judged
-----------------------

Run H was routed from its global route: 0 violations after pass 21 (pass 3
took 4,677 s at 8 threads). After extraction and threshold swaps the flow
reads setup -128.2 ps (TNS -7,503 ps) and hold -7.7 ps. The layout is in
``runs/images/chemung_rex_run_h.png``.

``signoff run signoff/chemung_rex.toml --only slack,clocks,electrical,power,ir
--out build/signoff/chemung_rex_H``:

.. list-table::
   :header-rows: 1

   * - item
     - run D
     - run H
   * - func setup, SS
     - -263.7 ps (125 endpoints, 11.77 ns in all)
     - -130.4 ps (160 endpoints, 7.78 ns in all), all ``m_evt_ready``
   * - func setup, TT
     - -101.4 ps
     - passes
   * - func hold, SS / TT / FF
     - -7.5 / passes / -10.6 ps
     - -1.9 / -0.8 / -10.3 ps (``s_axis_tdata[77]``, 48 endpoints at FF)
   * - shift hold, SS / TT / FF
     - -57.9 / -18.3 / -10.6 ps
     - -49.8 / -37.1 / -31.6 ps (``scan_in[32]`` into an SI pin)
   * - port skew, SS / TT / FF
     - 47.2 ps / passes / passes
     - passes at every corner
   * - clock slew, TT
     - 79.2 ps at 8 pins
     - 71.9 ps at 8 pins (ingress skid entries)
   * - slew over 0.32 ns, SS
     - 177 pins, up to 1.78 ns
     - 105 pins, up to 0.82 ns
   * - IR, VDD / VSS
     - 1.54% / 1.21%
     - 1.54% / 1.21%
   * - power
     - 893.6 mW
     - 893.6 mW

The command's verdict is FAIL only because two pending rows (func setup at TT
and port skew) now have nothing under them. They were removed.

The miss left at SS is the one shown for global route: the hold cells on
``m_evt_ready`` that repair put in for the fast corner, against the OCV on
the whole insertion delay that a port path counting from a reference
register carries. A port register on ``m_evt_ready`` that feeds the output
register's enable, or hold cells placed once at the port rather than at
each endpoint, would remove it. Neither is in this run.

Shift hold at the scan input ``scan_in[32]`` improved at SS (-49.8 against
-57.9 ps) and got worse at TT and FF (-37.1 and -31.6 against -18.3 and
-10.6 ps). Its paths were not read in this run.

Flat timing of run H
--------------------

``scripts/flat_timing.py --top build/signoff/chemung_rex_H --slice
build/signoff/rex_slice --jobs 2``, with the slice's run of the previous
record:

.. code-block:: text

   mode   corner check       flat       top     slice  flat - worse level
   func   SS     setup     -129.0    -130.4     -34.7                 1.4
   func   SS     hold       -16.6      -1.9      -6.0               -10.6
   func   FF     setup      107.7     119.0     191.6               -11.3
   func   FF     hold        -5.3     -10.3      -1.8                 5.0
   shift  SS     setup       55.5      55.5    9076.4                 0.0
   shift  SS     hold       -16.6     -49.8      -6.0                33.2
   shift  FF     setup      328.4     328.4    9302.7                 0.0
   shift  FF     hold        -5.3     -31.6      -1.8                26.3

The worst path into a slice is -68.1 ps (the station's ``east_data[11]`` into
``u_slice7/u_ingress.in_data_q[11]``), against -154.1 ps on run D and
-194.3 ps on run C. The slice's two input hold cells take 356.6 ps of it.
The slices' registers now lie at 1,061 to 1,097 ps at SS (slices 3 and 7
latest) and 666 to 692 ps at FF. The worst flat hold at SS (-16.6 ps) ends at
the station's event register ``evt_data_out[90]``.

Budgets from run H
~~~~~~~~~~~~~~~~~~

The budgets generated from this reading (``--budgets``, ``--limits``) ask
701 ps outside the slice on ``spine_data``, 663 ps on ``cfg_addr`` and 719 ps
after the credit outputs, close to run D's figures, so the top's spine needs
them with balanced clocks and short wires too. They were put in place of
the estimated budgets for one check, ``signoff run signoff/rex_slice.toml
--only slack,clocks`` on the slice's current layout, which was stopped
after its slack group and then taken back:

- The scan ports got their shift-mode figures in both modes (``scan_in``
  5,121 ps), so func setup failed by 4.57 ns on every scan link. This is a
  fault of ``scripts/slice_budgets.py``, which takes the worst figure over
  modes whose periods differ.
- ``evt_data`` failed output hold by up to 101 ps (60 of 64 ports), against
  a budget of -155 ps: the slice was built to the estimate of 0 ps.

The slice keeps the estimated budgets until the generator keeps the modes
apart and the slice is built to the new ones.

What was not run
----------------

Drc, lvs, routing, equivalence and the function checks were not run on run
H, and neither were scan shift, the four-state reset check or the latency
simulation on its netlists. Run G was judged at the tree stage only, and
run E was routed but not signed off.
