Slice threshold swaps, top run D and the first wire-length limit
================================================================

Every result below comes from ``build/`` on the machine of the previous run
records (15 cores, 47 GB). Run C (files of 3e373a7,
``runs/2026-12-23-top-route-repair.rst``) left five causes open at the top,
each read from its reports. Run D rebuilt the top from the floorplan with a
fix for each, on the slice with its threshold swaps adopted. It fixed four of
them and met the IR limit, and it lost setup on the event bus, for a cause
that run E addresses.

Slice: threshold swaps adopted
------------------------------

``rex_slice_ECO_VT = 1`` now runs the threshold swaps after routing on the
slice, as on the top. The swaps went exactly as on the earlier copy:

.. code-block:: text

   setup round: 86 candidates, 13 swaps kept, setup -34.7 ps, TNS -699.2 ps, hold -6.0 ps, TNS -6.0 ps
   setup round: 21 candidates, 3 swaps kept, setup -34.7 ps, TNS -680.8 ps, hold -6.0 ps, TNS -6.0 ps
   hold round: 18 candidates, 0 swaps kept, setup -34.7 ps, TNS -680.8 ps, hold -6.0 ps, TNS -6.0 ps

``signoff run signoff/rex_slice.toml --record`` on the new layout ends in
SIGNOFF OPEN with 24 checks passed, as before. Setup at SS is -34.7 ps
(43 endpoints, 0.68 ns in all, engine 2's ``t2_byte_q`` into ``hot_q``),
against -60.6 ps (86 endpoints, 2.17 ns). Hold (-6.0 ps at SS on one scan
link), clock slew (84.8 ps at 59 pins) and electrical slew (73 pins) are
unchanged, and IR stays at 0.35% and 0.22%. The new views rebuild the top.

Top: what run D changed
-----------------------

- Slew at the slices' pins. Run C's flat timing missed by 194.3 ps on the
  station's ``east_data`` into ``in_data_q`` of slices 3 and 7. The top's own
  timing passed there, because the slice's view sets no slew limit on its
  input pins: one spine net reached ``u_slice3/spine_data[414]`` at 646 ps of
  slew, far outside the view's tables. The top's flow now holds every pin to
  200 ps (``set_max_transition`` in the flow only, not in the sign-off SDC).
- Shift mode's ``rst_n`` bound. Setup repair at placement, after the tree and
  at global route runs with ``test_mode`` free, so the reset bypass is timed
  to every register that it reaches against the bound of one clk period.
- Scan hold. Hold repair after the tree and at global route runs with
  ``scan_en`` and ``scan_in`` free, so scan links and the scan inputs get it.
- IR. The M8 and M9 straps went from 1.6 um to 2 um (the deck's widest, with
  the 1 um spacing of wide metal), and M8 from a 21.6 um to a 10.8 um pitch.
  M9 keeps the pitch of the chip's bump array, and
  ``signoff/chemung_rex.bumps.toml`` was written again from the new grid
  (242 VDD and 231 VSS bumps, as before; the strap centres moved by 0.6 um).
- Route rounds. The route stage ended clean after pass 23 (4,330 s at 10
  threads), but the first route round then ripped up every window as its
  opening pass and stood at 19,995 violations when it was stopped. A round
  now keeps a clean route as it is (``flow/lib/reroute.tcl``).

Results
-------

The routed layout is in ``runs/images/chemung_rex_run_d.png``.

``signoff run signoff/chemung_rex.toml --only slack,clocks,electrical,power,ir
--out build/signoff/chemung_rex_D``. Drc, lvs, routing and the function
checks were not run on this layout.

.. list-table::
   :header-rows: 1

   * - item
     - run C
     - run D
   * - func setup, SS
     - -4.1 ps (3 endpoints)
     - **-263.7 ps** (125 endpoints, 11.77 ns in all)
   * - func setup, TT
     - passes
     - -101.4 ps (16 endpoints)
   * - func hold, SS / TT / FF
     - -4.5 / -22.0 / -49.9 ps
     - -7.5 / passes / -10.6 ps
   * - shift setup, SS
     - -159.8 ps (``rst_n``)
     - passes
   * - shift hold, SS / TT / FF
     - -88.8 / -65.6 / -52.9 ps (``scan_in[34]``)
     - -57.9 / -18.3 / -10.6 ps (``scan_in[32]``, ``m_evt_ready``)
   * - port skew, SS / TT / FF
     - passes / 53.7 / 64.5 ps
     - 47.2 / 20.8 / 25.2 ps (49 of 715 registers over at SS)
   * - clock slew, TT
     - 77.9 ps at 5 pins
     - 79.2 ps at 8 pins
   * - slew over 0.32 ns, SS
     - 60 pins, up to 0.53 ns
     - 177 pins, up to 1.78 ns
   * - IR, VDD / VSS
     - 2.51% / 1.99%
     - 1.54% (10.8 mV at slice 0) / 1.21%
   * - power
     - 893.6 mW
     - 893.6 mW

The event bus
~~~~~~~~~~~~~

Every new setup miss is the station's event bits into the collector:

.. code-block:: text

   1075.8 1075.8   clock network delay (propagated)
     81.3 1157.0 v u_station.evt_data_out[63]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     36.5 1193.6 v place43117/Y (BUFx16f_ASAP7_75t_SL)
    710.4 1904.0 v place43110/Y (BUFx12f_ASAP7_75t_SL)
   ...
   -266.9   slack (VIOLATED)

``place43117`` stands at x = 223.7 um and ``place43110`` at x = 799.1 um,
with nothing between them. Eight two-pin nets of 450 to 625 um were left so
from placement onwards, and the same nets carry the new slew misses (1.6 ns
at ``place43110/A``). Their estimates met the 200 ps limit at every stage;
extracted after routing they did not. The flow now also keeps every wire
under 200 um (``repair_design -max_wire_length``, placement and tree stages).

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.py`` on run D and the slice's run of this record:

.. code-block:: text

   mode   corner check       flat       top     slice  flat - worse level
   func   SS     setup     -263.7    -263.7     -34.7                 0.0
   func   SS     hold       -14.0      -7.5      -6.0                -6.5
   func   FF     setup        0.3       0.3     191.6                 0.0
   func   FF     hold        -6.6     -10.6      -1.8                 4.0
   shift  SS     setup       46.9      46.9    9076.4                -0.0
   shift  SS     hold       -14.0     -57.9      -6.0                43.9
   shift  FF     setup      303.3     303.2    9302.7                 0.1
   shift  FF     hold       -15.3     -10.6      -1.8                -4.7

The worst path into a slice is now -154.1 ps (``east_data[3]`` into
``u_slice7/u_ingress.in_data_q[3]``), from -194.3 ps. The wire into the
slice and its input hold cell take 360.8 ps, from 598.6 ps. The rest of the
miss is clock: the slice's registers are clocked at 930.3 ps and the
station at 1,084.4 ps. The tree stage balances the slice taps on placement
estimates of the trunk, and after routing the east slices come out early.

Budgets
~~~~~~~

The slice budgets generated from run D (``build/flow/flat_timing_D``) ask
686 ps outside the slice on ``spine_data`` and up to 713 ps after the credit
outputs, against 642 and 799 ps in the reading of run B
(``runs/2026-12-22-top-signoff.rst``). They follow the early slice clocks above
and the top's long wires, so they are not adopted: a slice built to them
would carry the top's faults. The generator now also writes the same
budgets as sign-off limits of the slice (``--limits``), so that the slice's
``[[timing.port]]`` entries and its budget SDC come from one reading.

Run E
-----

Run E (ffc44e0) is run D's flow with the wire-length limit, from the
floorplan. After its tree stage no two-pin net is longer than 450 um, where
run D had eight. It was judged at global route and not routed in this run:

.. list-table::
   :header-rows: 1

   * - stage
     - run D
     - run E
   * - placement, setup
     - -105.6 ps, TNS -6,317 ps
     - -105.6 ps, TNS -6,317 ps
   * - tree, setup / hold
     - -232.4 / -32.3 ps
     - -232.4 / -32.5 ps
   * - global route, overflow
     - 0
     - 0
   * - global route, setup
     - -188.5 ps, TNS -11,423 ps
     - -180.9 ps, TNS -25,345 ps
   * - global route, hold
     - -16.1 ps
     - -16.1 ps

At global route both runs' worst paths are ``m_evt_ready`` into
``m_evt_data`` through a hold cell (HB4xp67, 168 ps at SS) that hold repair
put in at the tree stage, against capture registers that the estimate of
global route clocks 140 ps before the mean. Where run E's further TNS lies
was not read: a timing session on placement estimates of the same database
gave -68,669 ps and cannot stand in for the router's parasitics. The event
bus's long wires are gone, so run E's detailed route is the next step, after
reading its endpoints at global route.

What was not run
----------------

Drc, lvs, routing, equivalence and the function checks were not run on run
D, and nothing was signed off on run E. Scan shift, the four-state reset
check and the latency simulation were not run on run D's netlists; their
figures stand for run C.
