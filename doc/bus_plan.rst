Spine bus plan
==============

The spine is the 60.48 um channel between the north and south slice rows. It
runs the whole width of the top (884.7 um in the placement that this plan was
first traced on, 946.9 um in the routed top). Ingress, the register block and the
reset logic sit at its west end and the collector at its east end. Every spine
bus leaves a register, crosses the channel on wire and repeaters alone and is
taken by a register at the far end. A bus that would cross most of the die in
one cycle is cut by the mid-die station (``u_station``), planned between columns 1
and 2. Column ``c`` holds slices ``c`` (north) and ``c + 4`` (south), so each
bus output serves two slices.

Buses
-----

The payload, configuration and reset buses are broadcast. One set of wires
reaches every slice of its half of the die. Credits and events are separate
wires for each slice.

.. list-table::
   :header-rows: 1

   * - bus
     - slice ports
     - bits
     - direction
     - register ahead of the spine
     - station
   * - payload
     - ``spine_valid``, ``spine_tag``, ``spine_first``, ``spine_last``,
       ``spine_bytes``, ``spine_seq``, ``spine_data``
     - 541, shared
     - east
     - ingress tag register
     - columns 2 and 3
   * - row and packet credits
     - ``credit_row``, ``credit_packet``
     - 2 per slice
     - west
     - slice output register
     - columns 2 and 3
   * - events
     - ``evt_valid``, ``evt_data``
     - 65 per slice
     - east
     - reporter event register
     - columns 0 and 1
   * - event credits
     - ``evt_credit``
     - 1 per slice
     - west
     - collector credit register
     - columns 0 and 1
   * - configuration
     - ``cfg_valid``, ``cfg_addr``, ``cfg_wdata``
     - 46, shared
     - east
     - register block output
     - columns 2 and 3
   * - slice reset
     - ``rst_n``
     - 1, shared
     - east
     - reset pipeline in ``u_reset``
     - columns 2 and 3

The slice's clock, its ``slice_id`` ties and its test ports (``scan_in``,
``scan_out``, ``scan_en``, ``test_mode``) are not spine buses. The clock comes
from the column tree described in the specification, and the test ports are timed in
shift mode only.

Edges
-----

Each bus costs one clock edge for every register it passes on its way. We count
from the register ahead of the spine to the first register that takes the bit
at the far end.

.. list-table::
   :header-rows: 1

   * - bus
     - columns 0 and 1
     - columns 2 and 3
     - far-end register
   * - payload
     - 1
     - 2
     - slice input register
   * - row and packet credits
     - 1
     - 2
     - ``row_return`` and ``packet_return`` in ingress
   * - events
     - 2
     - 1
     - collector FIFO
   * - event credits
     - 2
     - 1
     - slice credit counter
   * - configuration
     - 1
     - 2
     - slice input register
   * - slice reset
     - 1
     - 2
     - last pipeline stage inside the slice

The payload and events give the latencies of the specification. Ingress takes 3
edges for columns 0 and 1 and 4 for columns 2 and 3, event release 3 and 2,
against a limit of 6. A credit reaches its count one edge after its return
register, so the longest credit return is 3 edges. The slice reset passes
three registers on every column. Columns 0 and 1 take the second one in
``u_reset`` and columns 2 and 3 take it in the station, both loaded from the
first one in ``u_reset``.

No bit passes through a slice. Every slice port is reached by wire in the
spine channel, and the slice has no feedthrough ports.

Wires across the spine
----------------------

Slice pins sit on M5 along the spine edge at a 0.288 um pitch, in this order
from the slice's west edge:

* payload, 5.8 to 161.3 um;
* credits, 161.6 and 161.9 um;
* events, 162.2 to 180.6 um, and the event credit at 180.9 um;
* configuration, 181.2 to 194.2 um, and the reset at 194.4 um;
* clock, ties and test ports, 194.7 to 198.5 um.

The payload therefore ends in column 3 before the events of column 3 begin.
The gaps between columns give the wire count at each point of the spine.

.. list-table::
   :header-rows: 1

   * - bus
     - columns 0 and 1
     - columns 1 and 2 (west of the station)
     - columns 2 and 3
     - east of column 3
   * - payload
     - 541
     - 541
     - 541
     - 0
   * - credits
     - 12
     - 8
     - 4
     - 0
   * - events
     - 130
     - 260
     - 390
     - 520
   * - event credits
     - 2
     - 4
     - 6
     - 8
   * - configuration
     - 46
     - 46
     - 46
     - 0
   * - slice reset
     - 2
     - 1
     - 1
     - 0
   * - total
     - 733
     - 860
     - 988
     - 528

The gap between columns 2 and 3 is the busiest point. The scan chains of
column 3, ``scan_en``, ``test_mode`` and the two clock trees add about 20 wires
there, which gives about 1,010.

The horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch) carry the spine.
Across 60.48 um they hold 1,260 and 945 tracks. With three quarters of the
tracks usable, as in the specification's derived sizes, that is 1,653 tracks,
so the busiest point fills 61% of them. The specification's estimate of about
1,100 wires counted every bus at one point, which the pin order rules out. The
remaining tracks and the channel's placement rows are left to the stations,
the repeaters and the pin access, so we keep the 60.48 um channel.

Measured on the routed top
--------------------------

``scripts/bus_report.py`` traces every spine port of every slice in the top's
final netlist and sums the routed wire of each bus from the final DEF. For each
bus and slice it gives the register behind the port (or the registers that
take it), the repeaters, the logic cells ahead of a receiving register, the
wire on each layer, the longest bit and any feedthrough. It fails on an
unconnected port, on an input bit that does not come from a register or a port
through repeaters alone, on an output bit that reaches no register, and on a
DEF line that it cannot read. Its tables and the latency figures of ``scripts/latency.py`` on the
routed netlists go in this section.

The first routed top (runs/2026-12-21-top-collector.rst, its detailed route
cut after the router's first pass) was traced so. Every one of the 128 slice
buses reached its register with no feedthrough. The full tables, by bus and
slice, are in doc/bus_report.rst, which the script wrote. On the top's final
route of sign-off run C (3e373a7) the script passed again, 128 of 128 buses
with no feedthrough, and the tables below were not written again from it. By
bus, over the eight slices of the first routed top:

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - registers
     - repeaters
     - gates
     - longest bit (um)
     - main layers
   * - ``spine_data``
     - 512
     - ingress, station
     - 4 to 6
     - 0
     - 586.3
     - M2, M4
   * - ``spine_valid``, ``spine_tag``, ``spine_first``, ``spine_last``, ``spine_bytes``, ``spine_seq``
     - 29
     - ingress, station
     - 1 to 5
     - 0
     - 576.9
     - M2, M4, M5
   * - ``credit_row``, ``credit_packet``
     - 2
     - ingress, station
     - 0 to 3
     - 1 or 2
     - 265.8
     - M2, M4
   * - ``evt_valid``
     - 1
     - collector, station
     - 2 to 5
     - 1 to 6
     - 765.5
     - M6, M2
   * - ``evt_data``
     - 64
     - collector, station
     - 4 to 6
     - 0 to 3
     - 779.8
     - M6, M4, M2
   * - ``evt_credit``
     - 1
     - collector
     - 1 to 6
     - 0
     - 689.5
     - M4, M6
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_wdata``
     - 46
     - register block, station
     - 1 to 5
     - 0
     - 556.6
     - M2, M4
   * - ``rst_n``
     - 1
     - station
     - 2 to 7
     - 0
     - 696.2
     - M6

``scripts/latency.py`` on the final netlists of that top and of the slice
(route cut after its first pass) gave the latencies of the specification for
every slice, with credits available and ``m_evt_ready`` high:

.. list-table::
   :header-rows: 1

   * - slice
     - ingress edges
     - event edges
   * - 0, 1, 4, 5
     - 3
     - 3
   * - 2, 3, 6, 7
     - 4
     - 2

Each slice got one packet, sent once the last event of the packet before had
left ``m_evt``, so the wait for packet order never bound. Sign-off of that
top finds the event buses' worst slew at the station (``u_station.evt_data_out``,
3.27 ns against 0.32 ns), and ``evt_credit`` still crosses the die in one
cycle.

The findings below come from the placed top of 8088658.

On that placed top, which has no wires yet, the report traced all 128
slice buses with no feedthrough. Its lengths are zero. That top and its DEF
show four things to follow up:

* Synthesis merges the station's reset register with the register in
  ``u_reset`` that drives columns 0 and 1, because both load the same stage at
  every edge. The station register then drives ``rst_n`` of all eight slices,
  from x = 556.7 um in the placed top. A synthesis of the current RTL merges
  them in the same way. The station register needs a keep attribute, or the
  two registers must differ, before the reset has a station at all.
* ``evt_credit`` had no station, so the credits of columns 0 and 1 crossed the
  whole die in one cycle. The placed top had 7 repeaters on those of slices 0
  and 4, and after the clock tree the credit to slice 0 missed setup by 141 ps.
  The credits of columns 0 and 1 now pass the station, one cycle later, which
  the event credits of each slice absorb (8 then, 24 now).
* ``evt_valid`` of columns 2 and 3 passes up to 8 logic cells in the
  collector before a register, against at most 3 on every other bus.
* Neither the station nor the ingress tag register is held in place. The
  placer spread the station's 856 registers from x = 266 to 693 um and the 512
  data bits of the tag register from 41 to 348 um, so the station splits each
  payload bit at a different point. A placement region at the middle of the
  die would hold the station where this plan puts it.
