Top on the routed slice's views: reset fix, scan reorder fault, sign-off
=======================================================================

Every result below comes from ``build/`` on the machine of the previous run
record (15 cores, 47 GB), with the slice of that record (files of 7f0df95,
routed clean) unchanged. The top ran at 12 threads, on the routed slice's
views (``TOP_SLICE_VIEWS=6_final``, the default).

Reset four-state check
----------------------

The check had failed on the frozen top's final netlist, with ``m_evt_valid``
unknown from 64 to 127 cycles after the reset pins (48 cycles after the
release). The cause was traced in a copy of the check's Icarus run, with a
value dump of the top's nets and a walk back from ``m_evt_valid`` through the
netlist to the first net that turned unknown:

.. code-block:: text

   m_evt_valid <- u_collector.m_evt_valid <- u_collector.head_valid[2]
     <- slice 2 evt_valid <- slice 2 spine_valid <- u_station.east_valid
     <- u_ingress.spine_valid <- u_ingress.skid_count[0] (D unknown at 45.8 ns)
     <- logic whose other inputs are unknown from time 0:
        u_ingress.in_first, u_ingress.in_select[0..63]

Those 65 flops of the ingress input register have no reset, and their
clock gate opens only with ``s_axis_tready``, which stays low in the check,
as no slice table is written. The RTL masks them with ``in_valid``; the
netlist's dealing logic, restructured by synthesis, does not mask them
everywhere. With the 65 flops forced to a known value in that copy of the
run, every control output stayed known. The RTL change (4032ecf, the reason
written in its commit, under the freeze rule) opens the gate in reset and
resets ``in_select`` to 0 and ``in_first`` to 0. The check then passed on the
synthesized top with the routed slice (64 of 64), and the top bench (16 of
16), coverage and mutants passed (the same three survivors as before,
``doc/verification.rst``).

First top route (files of 4032ecf)
----------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - notes
   * - placement (772 s)
     - -12.0
     - -40
     - not judged
     -
   * - clock tree (1,747 s)
     - -88.6
     - -24,271
     - -31.8
     - 71 port registers padded (51 buffers) to the mean of 1,078.5 ps
   * - global route (784 s)
     - -78.0
     - -4,442
     - -7.2
     - no overflow (13.0% of the routing resource); 8.8% SLVT
   * - detailed route (3,990 s)
     -
     -
     -
     - 0 violations after pass 22
   * - extraction, flow SDC
     - -65.0
     - -8,056
     - -35.5
     - no post-route repair (``chemung_rex_ECO_REPAIR = 0``)

The stepped route (schedule of ec0291c, full passes 1 and 2 left out):

.. code-block:: text

   route: pass 0, 17525 violations, 751 s
   route: pass 3, 6262 violations, 2521 s
   route: pass 4, 616 violations, 351 s
   route: pass 5, 227 violations, 70 s
   ...
   route: pass 16, 122 violations, 9 s
   route: pass 17, 307 violations, 11 s
   route: pass 20, 19 violations, 7 s
   route: pass 22, 0 violations, 17 s
   route: 0 violations at the end

From pass 6 to pass 19 the count stayed between 120 and 310, mostly shorts
and spacing on M4; the passes with higher shape and fixed-shape costs
(18 to 22) cleared them. The router peaked at about 25 GB.

Sign-off of that route
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/chemung_rex.toml --record`` on it gave:

.. code-block:: text

   FAIL  equiv     1 of 8277 registers' next states differ from the synthesised netlist: u_regs.w_data[29]
   FAIL  rtl       1 of 8280 registers' next states differ from the RTL: u_regs.w_data[29]
   FAIL  gatesim   12 of 24: every test fails on the final netlist (unexpected events)
   ERROR power, ir the workload fails on the final netlist
   OPEN  slack     setup/func/SS -65.0 ps, 294 of 21097 endpoints, 4.538 ns in all
                   (u_collector.sent_pulse into u_regs.u_event_count.count_q)
                   hold/func -5.0 SS, -17.0 TT, -47.1 FF (m_evt_ready into m_evt_data)
                   setup/shift/SS -131.3 ps (rst_n into u_ingress.packet_return[1])
                   hold/shift -88.0 SS, -65.3 TT, -53.2 FF (scan_in[34] into u_regs.ar_addr[11] SI)
   OPEN  clocks    slew/TT 80.3 ps at 5 clock pins (u_regs.req_counter_index[1]);
                   port_skew TT 54.3 ps and FF 64.9 ps (u_ingress.in_data[291]); SS passes
   OPEN  electrical slew 62 pins over 0.32 ns at SS, worst 0.489 ns (collector entries' D from the station)
   PASS  routing, lvs (the lvs row of signoff/pending is stale), placement, grid, crossings,
         structure, design, bench, coverage, mutants, macros, parasitics, corners, exceptions,
         constrained, sdc, size, lock

The equivalence failure is a fault of the flow, found there: the top's net
feeding ``_41494_/A`` (the hold term of ``u_regs.w_data[29]``'s write
enable) came from ``u_regs.s_axil_rdata[13]`` instead of ``w_data[29]``. The
placed database was right; the tree stage's scan reorder moved it. Its
output relink moved the first buffer after the old last flop of chain 34
(``w_data[29]``) onto the new last flop, and that buffer, ``load_slew28818``
of ``repair_design``, also drove the functional NOR. The project's latency
check on the same netlist lost all 16 packets, since every configuration
write's bit 29 was wrong; the reset and scan checks passed (35 of 35 chains
shifted).

The fix (3f38fc7) moves the link at the buffer nearest the old last flop
that serves ``scan_out`` alone, and checks after the reorder that no pin but
SI, and no output port but ``scan_out``, changed its driver (traced through
buffers). On the top's placed database, relinking chain 34 in reverse with
the old procedure fails that check (``_41494_/A: w_data[29] QN -> ar_addr[11]
QN``), and the fixed procedure passes it. The slice's sign-off had passed
equivalence, so its reorder had not met such a buffer.

Second top route (files of 3f38fc7)
-----------------------------------

The top ran again from its tree stage.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - notes
   * - clock tree (1,715 s)
     - -88.6
     - -24,271
     - -31.8
     - chains as before: 16,250, 17,965 and 1,407 um, 46 buffers removed
   * - global route (957 s)
     - -78.8
     - -4,480
     - -7.2
     - no overflow
   * - detailed route (5,930 s)
     -
     -
     -
     - 5 violations after pass 25, the schedule's last (shorts and EOL on M3 and M4)
   * - extraction, flow SDC
     - -74.6
     - -7,268
     - -37.8
     - no post-route repair

The second route ran the same schedule, slower in its pass 3 (3,702 s
against 2,521 s, with the first route's DRC running beside it), and came
down to 5 violations at its last pass:

.. code-block:: text

   route: pass 0, 17637 violations, 1206 s
   route: pass 3, 6283 violations, 3702 s
   route: pass 4, 607 violations, 484 s
   ...
   route: pass 16, 94 violations, 11 s
   route: pass 17, 271 violations, 13 s
   route: pass 20, 23 violations, 15 s
   route: pass 23, 6 violations, 3 s
   route: pass 25, 5 violations, 6 s
   route: 5 violations at the end

The router peaked at 27.0 GB.

The layout picture ``runs/images/chemung_rex_final.png`` is of the second
route (3f38fc7); the first looks the same at that scale.

Checks on the first route's final netlists
-------------------------------------------

With the routed slice (7f0df95):

.. code-block:: text

   scan_shift.py:   rex_slice 4 chains, 4 passed, 0 failed
   scan_shift.py:   chemung_rex 35 chains (32 through the slices, 4,072, 4,071 and 128 flops), 35 passed, 0 failed
   reset_xcheck.py: 64 passed, 0 failed; the 7 control outputs known from 12 cycles before the release
   latency.py:      0 passed, 16 failed: every packet lost (the reorder fault corrupts bit 29 of every configuration write)
   bus_report.py:   128 passed, 0 failed

The same scan shift, run on the frozen top of the previous record (route cut
after its first pass), also passed 35 of 35.

Timing read on the first route
------------------------------

The flow's own timing (slow corner, flow SDC, extracted) put the 323 setup
misses into these groups, by start and end:

.. code-block:: text

   count  worst (ps)  start -> end
     1     -65.0   u_collector.sent_pulse -> u_regs.u_event_count.count_q
   149     -58.9   s_axis_tdata[] -> u_ingress.in_data[]
     1     -52.1   u_slice3/credit_row -> u_station.credit_row_out[]
     1     -46.1   u_slice7/credit_row -> u_station.credit_row_out[]
    62     -45.0   s_axis_tuser[] -> u_ingress.in_select[]
    38     -31.7   s_axis_tkeep[] -> u_ingress.in_keep[]
    64     -31.4   m_evt_ready -> u_collector.m_evt_data[]
     2     -21.2   u_station.east_data[] -> u_slice3/spine_data[]
     2     -21.1   u_station.east_data[] -> u_slice7/spine_data[]
     2     -12.7   u_station.evt_data_out[] -> u_collector.head_data[]
     1      -0.5   m_evt_ready -> u_collector.skid_write

On the frozen top's cut route of the previous record, the same read gave 478
misses, worst -113.7 ps on ``m_evt_ready``, and -86.9 ps from ingress's spine
registers into slices 1 and 5. The ``in_select`` group grew from 14
endpoints (-26.3 ps) to 62 (-45.0 ps) with the reset term that 4032ecf adds
to its D input.

The input paths carry the derates on the whole clock tree: an input's delay
counts from a reference register at the mean, launched late (+5%) and
captured early (-5%) over about 1.08 ns of insertion. In the flow's report
of ``m_evt_ready`` into ``m_evt_data`` after global route on the previous
RTL, the reconvergence credit was 0.0 ps, while a register-to-register path
sharing the same trunk got 47.3 ps. Every register of the top is delayed to
the latency of the far slices' registers (about 1,080 ps at SS), so the
trunk cannot be shortened without a new balance between the top's registers
and the slices'.

Sign-off of the second route
----------------------------

``signoff run signoff/chemung_rex.toml --only lock,size,structure,crossings,
design,placement,bench,grid,coverage,equiv,rtl,power,ir,macros,gatesim,
parasitics,electrical,slack,corners,exceptions,clocks,constrained,sdc,levels,
goals`` on it (files of 3f38fc7), so that its figures came in time for flat
timing; routing, drc and lvs (107 minutes of drc on the first route) and
mutants (run on this RTL before) were left out. It ended SIGNOFF PARTIAL with
20 checks passed and none failed outright:

.. code-block:: text

   PASS  equiv        6 of 6
   PASS  rtl          6 of 6
   PASS  power        4 of 4      893.6 mW (876.3 mW in the slices, 7.2 mW in the clock)
   PASS  gatesim      24 of 24
   OPEN  ir           1 of 2      drop/VSS 2.7571 % (at most 2.5), 19.3 mV at u_slice4 (124.632, 105.327); VDD 2.35 %
   OPEN  slack        22 of 30    setup/func/SS -63.9 ps, 238 endpoints, 3.888 ns in all
                                  (u_collector.sent_pulse into u_regs.u_event_count.count_q)
                                  setup/shift/SS -154.1 ps, 306 endpoints (rst_n into u_ingress.packet_return[1])
                                  hold/func -6.3 SS (slice 5 evt_data[57] into the station), -22.3 TT, -50.0 FF (m_evt_ready into m_evt_data[9])
                                  hold/shift -89.1 SS, -65.9 TT, -53.1 FF (scan_in[34] into u_regs.ar_addr[11] SI)
                                  setup/func TT +71.8 ps and FF +118.1 ps pass
   OPEN  clocks       12 of 16    port_skew TT 54.5 ps, FF 65.1 ps (u_ingress.in_data[291], at most 44.4); SS passes
                                  clock slew TT 78.1 ps at 5 pins (u_regs.req_counter_index[1], at most 60)
   OPEN  electrical   7 of 13     slew 61 pins over 0.32 ns at SS, worst 0.52 ns (collector entries' D)
   OPEN  levels       0 of 1      the slice's report says FAIL and predates rtl/top/rex_ingress.sv
   figures: clock latency 1.023 ns, clock skew 0.201 ns at the top's registers

The IR drop was judged at the workload's power with the top fed at its bump
positions (``signoff/chemung_rex.bumps.toml``) and each slice at its own run's
power. Its worst point on both rails lies at slice 4, in the die's
south-west.

Checks on the second route's final netlists, with the routed slice:

.. code-block:: text

   scan_shift.py:   chemung_rex 35 chains, 35 passed, 0 failed
   reset_xcheck.py: 64 passed, 0 failed (7 control outputs known from 12 cycles before the release)
   latency.py:      8 passed, 0 failed

   slice  ingress edges  event edges
       0              3            3
       1              3            3
       2              4            2
       3              4            2
       4              3            3
       5              3            3
       6              4            2
       7              4            2

The slice's final netlist shifted 4 of 4 chains on its own.

Flat timing
-----------

``scripts/flat_timing.tcl`` in sta (the top's and the slice's final netlists
from their sign-off folders, each slice's extracted parasitics read by
``-path``) on sign-off run B of the top and the slice's sign-off of 7f0df95.
``scripts/flat_timing.py`` ran the functional slow corner; the other three
mode and corner runs were started by hand in parallel with the same
environment (each takes about 12 minutes and 9 GB), and the table was then
built by the script's own reading of the four reports:

.. code-block:: text

   mode   corner check       flat       top     slice  flat - worse level
   func   SS     setup     -199.2     -63.9     -60.6              -135.3
   func   SS     hold       -20.3      -6.3      -6.0               -14.0
   func   FF     setup       96.1     118.1     191.6               -22.0
   func   FF     hold       -32.5     -50.0      -1.8                17.5
   shift  SS     setup     -154.1    -154.1    9050.5                -0.0
   shift  SS     hold       -89.1     -89.1      -6.0                -0.0
   shift  FF     setup      182.0     182.0    9302.7                -0.0
   shift  FF     hold       -53.1     -53.1      -1.8                 0.0

Flat setup at SS is 135 ps worse than either level: the worst paths run from
the mid-die station's ``east_data`` registers into ``in_data_q`` of slices 3
and 7 (-199.2 and -193.0 ps; -138 ps on other bits). The top, timing the
slice by its view, saw -21 ps on them in the flow; the slice keeps its side
within the estimated 400 ps input budget, so the two budgets together do not
close. Hold in func at SS is 14 ps worse flat (slice 5's ``evt_data`` into
the station, -20.3 ps), and at FF 17.5 ps better than the top read it from
the view. In shift mode the worst paths are the top's own.

Not done in this session
------------------------

- Routing, drc and lvs of the second route, and a full ``--record`` run of
  it; the router's 5 violations are in ``signoff/pending``.
- Post-route repair at the top (``chemung_rex_ECO_REPAIR = 0``): hold at FF
  on ``m_evt_ready`` and the slew misses remain.
- The slice's sign-off run again on the changed top RTL (the ``levels``
  check), and the slice built with budgets from flat timing.
- The long scan links at the top (the chains on clk grow from about 12,000
  to 17,000 um in the reorder) and the shift-mode reset path.

Slice port budgets from flat timing
-----------------------------------

``scripts/slice_budgets.tcl`` ran in sta for both modes at SS and FF on the
same two sign-off folders. Three runs were started by hand in parallel, with
the environment that ``scripts/slice_budgets.py`` gives. The func FF run was
stopped once with its driver and run again. The budget SDC and its report
were then written by that script's own ``generate``. The budgets per bus,
worst over the eight slices, with its 10 ps margin:

.. code-block:: text

   BUDGETS PER BUS (ps)
   bus                  direction worst max  at                                 worst min  at                                  -max  -min
   cfg_addr             input        543.88  u_slice3 cfg_addr[7] shift SS          -5.18  u_slice4 cfg_addr[7] func FF         554   -16
   cfg_valid            input        454.56  u_slice5 cfg_valid shift SS             8.07  u_slice4 cfg_valid func FF           465    -2
   cfg_wdata            input        542.96  u_slice3 cfg_wdata[21] shift SS        -3.21  u_slice4 cfg_wdata[3] func FF        553   -14
   evt_credit           input        467.29  u_slice2 evt_credit shift SS            3.43  u_slice7 evt_credit func FF          478    -7
   rst_n                input        556.12  u_slice3 rst_n shift SS                22.90  u_slice5 rst_n func FF               567    12
   scan_in              input       6099.75  u_slice3 scan_in[2] shift SS          160.14  u_slice4 scan_in[3] shift SS        6110   150
   spine_bytes          input        559.58  u_slice3 spine_bytes[1] shift SS      -31.10  u_slice4 spine_bytes[6] func FF      570   -42
   spine_data           input        631.56  u_slice3 spine_data[434] shift SS     -33.68  u_slice0 spine_data[210] func FF     642   -44
   spine_first          input        496.37  u_slice3 spine_first shift SS         -10.04  u_slice1 spine_first func FF         507   -21
   spine_last           input        505.25  u_slice3 spine_last shift SS            1.81  u_slice1 spine_last func FF          516    -9
   spine_seq            input        526.69  u_slice3 spine_seq[7] shift SS        -40.90  u_slice1 spine_seq[11] func FF       537   -51
   spine_tag            input        423.50  u_slice3 spine_tag[2] shift SS        -13.43  u_slice1 spine_tag[0] func FF        434   -24
   spine_valid          input        387.45  u_slice1 spine_valid shift SS         -14.62  u_slice2 spine_valid func FF         398   -25
   credit_packet        output       722.51  u_slice3 credit_packet func SS        -44.38  u_slice4 credit_packet shift SS      733   -55
   credit_row           output       788.49  u_slice7 credit_row func SS           -45.54  u_slice4 credit_row shift SS         799   -56
   evt_data             output       478.04  u_slice3 evt_data[30] func SS        -157.52  u_slice5 evt_data[19] shift SS       489  -168
   evt_valid            output       641.63  u_slice2 evt_valid func SS           -111.38  u_slice0 evt_valid shift SS          652  -122
   scan_out             output      5099.16  u_slice7 scan_out[0] shift SS         174.56  u_slice4 scan_out[0] shift FF       5110   164
   
   (slice_id, the tied evt_data bits and scan_out[3:1] keep the estimate:
   constants, or no arrival)

These are what the present top leaves the slice, and they are not adopted.
An input's -max above 489 ps (spine_data 642, rst_n 567, spine_bytes 570)
leaves the slice less than its setup path needs. Output -max values of 733
and 799 ps on the credit ports leave it less than a clock-to-output. The
top's wires and stations into slices 3 and 7 must come down first: the
estimate of 400 ps on each side stays in ``constraints/rex_slice_budgets.sdc``.
