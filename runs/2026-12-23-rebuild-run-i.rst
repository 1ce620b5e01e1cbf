Rebuild on a new machine (run I)
================================

The build machine was replaced (15 cores, 47 GB, an empty ``build/``), so every
result below was made again from the committed files of 54ec562. The slice
ran at 8 threads to its global route and at 12 from its detailed route on;
the top (run I) took the slice's tree-stage views up to fill
(``TOP_SLICE_VIEWS=4_cts``), so that it could be placed beside the slice's
detailed route, and the finished slice's views from its post-route stage on.

The slice again
---------------

Every slice stage that can be compared with the earlier records repeated:

.. list-table::
   :header-rows: 1

   * - stage
     - this rebuild
     - earlier record
   * - clock tree
     - setup +5.1 ps, hold +10.8 ps (715 s)
     - the same (df1e989 files)
   * - global route
     - setup -1.6 ps, hold +2.0 ps (1,563 s)
     - the same
   * - detailed route, first pass
     - 43,450 violations; 0 after pass 8 (5,088 s at 12 threads)
     - 43,450; 0 after pass 8
   * - after threshold swaps, flow SDC
     - setup -34.71 ps (TNS -680.8 ps), hold -6.02 ps
     - -34.7 ps, 43 endpoints (0.68 ns), hold -6.0 ps
   * - slow and fast view latency
     - 425.7 and 262.3 ps
     - 425.7 and 262.3 ps (run H's slice)

The tree-stage views read 436.8 ps (slow) and 268.8 ps (fast), 11.1 and
6.5 ps over the finished slice's. Run I's tree balanced the slices to the
former, so their registers come about 11 ps earlier against the top's than
the tree stage aimed for.

The top's make started the slice's final stage and its views a second time
while the slice's own make was running them, since the top's post-route
stages name the finished slice's views as inputs. The final stage was then
run once more alone into a folder of its own: netlist, DEF and SPEF came out
byte for byte the same (the SPEF apart from its date line), and so did all
seven view files, written again one corner a session.

Slice budgets: one SDC a mode
-----------------------------

``scripts/slice_budgets.py`` took the worst figure of every run for each
bus, shift's runs among them. The scan ports' shift figures count from the
shift period of 10 ns, so a func SDC from run H's flat timing asked for
5.12 ns outside the slice on ``scan_in`` and gave setup -4.57 ns on every
scan link. The generator now writes one SDC a mode (``--budgets`` takes a
path with ``{mode}``), each from that mode's runs alone, the report in one
section a mode, and sign-off limits whose entries name their mode below one
loosest entry for every port. In the test case the scan route into
``u_slice1``'s ``spine_data[1]`` is 10 ps longer in shift: the old generator
gave the one SDC ``-max 138`` (the shift figure) and the new one gives
``-max 128`` in func and ``-max 138`` in shift; ``test_modes_kept_apart``
fails on the old generator and passes on the new one (20 tests pass).

Run I at the tree and at global route
-------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - TNS
     - hold
     - notes
   * - placement (1,035 s, 4 threads)
     - -119.0 ps
     - -504 ps
     - not judged
     - a scan link across the die, before the reorder
   * - clock tree (1,989 s)
     - -306.9 ps
     - -24,776 ps
     - -29.1 ps
     - scan links (scan enable free for repair); ``m_evt_ready`` -133.2 ps
   * - global route (about 11 minutes of work)
     - -174.6 ps
     - -14,120 ps
     - -14.7 ps
     - 0 overflow (M2 at 27.2%); ``m_evt_ready``

Setup repair at global route ended at -23.9 ps on a scan link, which the
stage times with the scan enable free, and hold repair then found 597
endpoints (``m_evt_data[46]`` the worst, -64.2 ps) and put 284 buffers in.
On the same database with placement estimates, ``m_evt_ready`` reads:

.. code-block:: text

   setup, SS
     1148.0   u_station.evt_data_out[102]$_DFF_P_/CLK   (reference register, band 3, late)
      400.0 1548.0 ^ input external delay
       51.0 1645.0 ^ hold51890/Y (BUFx2_ASAP7_75t_R)
      161.7 1819.2 v hold51891/Y (HB4xp67_ASAP7_75t_R)
            2023.8   u_collector.m_evt_data[1] D
     1913.0          capture clock (band 7, early, one period on)
        0.0          clock reconvergence pessimism
     -166.5          slack

   hold, FF
      628.5   reference register (early) + 0.0 input delay
      733.7   u_collector.sent_pulse D, through hold51890 and hold51892
      729.6   capture clock (late)
        0.0   clock reconvergence pessimism
       -8.7   slack

The two clock arrivals differ by 124 ps at SS (the reference late, the
capture early) and by 101 ps at FF (the reference early, the capture late).
The two registers' nominal arrivals differ by about 15 ps at SS and 33 ps at
FF; the rest is the 5% derate on both clock paths. Both paths share the feed
from the ``clk`` pin to the band tree's first split (608 ps late at SS,
334 ps early at FF), and reconvergence credit would return the derate on
that part, about 58 ps at SS and 35 ps at FF; it is given none. The event
port therefore has to fit 213 ps of hold cells (SS) between a setup and a
hold requirement that each carry that loss.

OpenSTA gives an input delay with a reference pin no reconvergence credit.
A session on the budget test case's slice netlist shows it: the reference
register and the capturing register hang on the same clock buffer (100 ps,
derated 5% each way), and

.. code-block:: text

   set_input_delay -clock clk -reference_pin q_data0/CLK -max 400 [get_ports {spine_data[1]}]

   setup: launch 105.0 (buffer late) + 400;  capture 95.0 + 888.9 (buffer early);
          clock reconvergence pessimism 0.00
   hold:  launch 95.0 (early) + 0;           capture 105.0 (late);
          clock reconvergence pessimism 0.00, slack -7.30

although one buffer drives both clock pins. An output delay with a reference
pin carries no such loss: the launching register and the reference both take
the late arrival for setup (993.9 = 888.9 + 105.0 in the same case) and both
the early one for hold.

Run I routed
------------

The first detailed route of run I (10 threads) was killed by the kernel for
memory in its third pass, at 25 GB, when the slice's full sign-off run was
started beside it and compiled four gate-level simulations at once. That
sign-off run was stopped, and the route ran again alone at 14 threads: 0
violations after pass 23 (3,707 s). Route repair, fill, extraction,
threshold swaps and the final stage followed with the finished slice's
views. The flow SDC then reads setup -138.7 ps (TNS -7,191 ps, all
``m_evt_ready`` into ``m_evt_data``) and hold -13.4 ps (``u_slice1``'s
``evt_data`` into the mid-die station). The layout is in
``runs/images/chemung_rex_run_i.png``.

Sign-off of run I, and input budgets from the mean arrival
-----------------------------------------------------------

``signoff run signoff/chemung_rex.toml --only slack,clocks,electrical --out
build/signoff/chemung_rex`` on run I with the SDC of 54ec562 (input budgets
from a reference register), and the same run with ``--only slack,sdc`` from
a work tree whose top SDCs count input budgets from the mean arrival as a
number in one-corner sessions (the change described below, files otherwise
those of 54ec562), into ``build/signoff/chemung_rex_number``:

.. list-table::
   :header-rows: 1

   * - item
     - reference register (54ec562)
     - mean arrival as a number (this commit)
   * - func setup, SS
     - -150.3 ps, 238 endpoints, 8.96 ns in all
     - -80.5 ps, 71 endpoints, 3.12 ns in all
   * - func hold, SS / TT / FF
     - -13.4 / -1.4 / -7.3 ps (FF: ``m_evt_ready`` into ``sent_pulse``)
     - -13.4 / -1.4 ps / passes
   * - shift hold, SS / TT / FF
     - -59.1 / -45.4 / -35.6 ps (``scan_in[32]``)
     - -13.4 / -1.4 ps (slice to station) / passes
   * - sdc
     - not run
     - passes, 23 of 23 items
   * - clocks
     - clock slew and port skew pass at every corner; the check failed only
       on the pending row for clock slew, which now has nothing under it and
       is removed
     - not run
   * - electrical
     - 93 pins over 0.32 ns at SS (112 TT, 125 FF), up to 0.80 ns at the
       collector entries' D pins from slice 6
     - not run

With the number, the sign-off session read ``m_evt_ready`` at
``-max 1487.5`` and ``-min 1087.5`` ps, the mean arrival at SS being
1087.5 ps, and the sdc check took these as the budgets of 400 and 0 ps. The
event port's worst path then launches at 1487.5 ps, passes the same 206 ps
of hold cells and misses by 80.5 ps; without them it would have about
125 ps to spare. Its fast-corner hold and every scan-input hold pass.

The change (``constraints/chemung_rex_func.sdc`` and ``_shift.sdc``,
``input_budget``): in a session with one corner loaded, as in sign-off and in
the top's hand-off views, the input delays count from ``mean_clock_arrival``,
which the sign-off command offers beside ``at_mean_arrival`` and which is the
budget's own definition. The flow loads its slow and fast corners in one
session, where that number would be wrong at one of them, so it keeps the
reference register and stays the stricter of the two. Outputs keep the
reference register everywhere. The flow's own constraints are therefore
unchanged, but the SDC files are inputs to every stage of the top, so the
top's stamps change and its next build starts from the floorplan.

The remaining setup miss comes from the flow: its hold repair at global
route still sizes the event port's hold cells for the reference-register
form, about 33 ps too much at FF. The flow's multi-corner sessions could
count each side of an input budget from the corner that binds it (the
reference register's late arrival at SS less its half-spread for ``-max``,
its early arrival at FF plus its half-spread for ``-min``); that is not in
this commit. The slice's inputs carry the same loss in its own sign-off
(its budget SDC, and the budget SDCs that the generator writes, still count
from a reference register).

The hold miss from ``u_slice1`` into the station (-13.4 ps at SS, against
-1.9 ps on run H) follows from the tree-stage views: run I's tree balanced
the slices to a latency 11 ps over the finished slice's, so the slices'
outputs arrive about 11 ps early at the station.

Flat timing and budgets of run I
--------------------------------

``scripts/flat_timing.py --top build/signoff/chemung_rex --slice
build/signoff/rex_slice --budgets 'build/flow/flat_timing/rex_slice_budgets_{mode}.sdc'
--limits build/flow/flat_timing/rex_slice.budgets.toml --jobs 2`` on run I's
sign-off folders, with the SDCs of 54ec562 (input budgets from a reference
register) and the slice's ``--only slack,clocks,electrical`` run of this
rebuild (the same figures as its pending rows):

.. code-block:: text

   mode   corner check       flat       top     slice  flat - worse level
   func   SS     setup     -124.8    -150.3     -34.7                25.5
   func   SS     hold       -25.9     -13.4      -6.0               -12.5
   func   FF     setup      126.0     122.4     191.6                 3.6
   func   FF     hold       -10.2      -7.3      -1.8                -2.9
   shift  SS     setup       61.2      61.2    9076.4                -0.0
   shift  SS     hold       -25.9     -59.1      -6.0                33.2
   shift  FF     setup      357.2     357.2    9302.7                -0.0
   shift  FF     hold       -18.0     -35.6      -1.8                17.6

The worst flat setup is the top's own ``m_evt_ready`` (-124.8 ps); into the
slices it is -93.9 ps (``u_station.east_data[410]`` into ``u_slice7``'s
``in_data_q[410]``; run H: -68.1 ps). The worst flat hold is ``u_slice1``'s
``evt_data[32]`` into the station (-25.9 ps; run H: -16.6 ps). Both moved
the way the 11 ps of the tree-stage views predicts: the slices' registers
are clocked earlier against the top's.

The budgets now come one set a mode. In func the scan ports keep the
estimate (constant in func), where run H's single SDC had asked 5.12 ns;
shift asks 5,154 ps on ``scan_in``. The func budgets per bus (ps, with the
10 ps margin):

.. code-block:: text

   bus              -max   -min   worst -max at               worst -min at
   spine_data        685    -23   u_slice7 spine_data[191] SS  u_slice0 spine_data[171] FF
   spine_bytes       644    -13   u_slice3 SS                  u_slice0 FF
   cfg_wdata         662     -1   u_slice3 SS                  u_slice4 FF
   evt_credit        430     13   u_slice6 SS                  u_slice5 FF
   credit_row  (out) 715   -103   u_slice7 SS                  u_slice0 SS
   evt_data    (out) 457   -164   u_slice6 SS                  u_slice3 SS

Per slice, ``spine_data`` reaches slice 0 between 15 and 381 ps after its
mean at SS and slices 3 and 7 between 315 and 675 ps: the near slices set the
least delay and the far ones the most. One slice design held to the union of
the eight would have at most about 115 ps at SS for its whole input path
(888.9 less 685, the uncertainty, setup and the derate on its own clock) and
would need at least about 60 ps at FF, which the same cells take about twice
as long to pass at SS; by this estimate the window is about closed, so these
budgets are not adopted as they stand. Narrowing that union is the top's part: delaying
the spine data into the near slices, or a further station stage for the far
ones. The budget files are in ``build/flow/flat_timing/`` and are not
committed; the command above writes them again from the two sign-off folders.

What was not run
----------------

- The slice's full sign-off on this rebuild (stopped for memory, see above);
  its ``--only slack,clocks,electrical`` run repeated the pending figures.
- On run I: drc, lvs, routing, antenna, power, IR and the function checks;
  scan shift, the four-state reset check, latency and the bus report on its
  netlists.
- A top built with the finished slice's views from the floorplan on, and a
  flow whose multi-corner sessions count input budgets as sign-off does.
