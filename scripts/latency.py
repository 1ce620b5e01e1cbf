#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gatesim  # noqa: E402
from gatesim import CheckError  # noqa: E402

ROOT = gatesim.SCRIPTS.parent
sys.path.insert(0, str(ROOT))
from model import hexfiles  # noqa: E402
from model.compiler import compile_rules  # noqa: E402
from model.payload import BEAT_BYTES, Packet, payload, xorshift_bytes  # noqa: E402
from model.rules import parse_rules  # noqa: E402
from model.sim import DEFAULT_SLICE_TABLE, Simulator  # noqa: E402
from model.tables import CLASS_MAP_BASE, FILTER_BASES, TABLES_BASE, TRANSITION_BASE, TableError, Tables  # noqa: E402

LIMIT_EDGES = 6
SLICES = 8
THREADS = 2
HIGH_PS = 444
LOW_PS = 445
PERIOD_PS = HIGH_PS + LOW_PS
RESET_CYCLES = 16
DRAIN_POLLS = 200
AXIL_TIMEOUT = 64                    # clk cycles for one AXI4-Lite access
BEAT_TIMEOUT = 256
EVENT_TIMEOUT = 2000
QUIET_CYCLES = 64
RUN_TIMEOUT_S = 1200

# One rule that is nothing but its fragment, found once in every packet
RULE_TEXT = "17  <REX!>\n"
FRAGMENT = b"REX!"
FRAGMENT_OFFSET = 40
PACKET_BYTES = 100
SEED_BASE = 0x1A7E0000
BEAT_BITS = 609                      # last, keep[63:0], tuser[31:0], data[511:0]

SRAM_MODELS = gatesim.SCRIPTS / "fakeram_models.v"
# The simulation runs for about a thousand cycles, so its C++ is compiled
# without optimization, as for the scan shift.
BUILD_FLAGS = "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
QUIET = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD"]

PORTS = {
    "clk": ("input", 1), "rst_n": ("input", 1), "axil_clk": ("input", 1), "axil_rst_n": ("input", 1),
    "s_axis_tvalid": ("input", 1), "s_axis_tready": ("output", 1), "s_axis_tdata": ("input", 512),
    "s_axis_tkeep": ("input", 64), "s_axis_tlast": ("input", 1), "s_axis_tuser": ("input", 32),
    "s_axil_awvalid": ("input", 1), "s_axil_awready": ("output", 1), "s_axil_awaddr": ("input", 16),
    "s_axil_wvalid": ("input", 1), "s_axil_wready": ("output", 1), "s_axil_wdata": ("input", 32),
    "s_axil_wstrb": ("input", 4), "s_axil_bvalid": ("output", 1), "s_axil_bready": ("input", 1),
    "s_axil_bresp": ("output", 2), "s_axil_arvalid": ("input", 1), "s_axil_arready": ("output", 1),
    "s_axil_araddr": ("input", 16), "s_axil_rvalid": ("output", 1), "s_axil_rready": ("input", 1),
    "s_axil_rdata": ("output", 32), "s_axil_rresp": ("output", 2),
    "m_evt_valid": ("output", 1), "m_evt_ready": ("input", 1), "m_evt_data": ("output", 64),
    "scan_en": ("input", 1), "test_mode": ("input", 1), "scan_in": ("input", 35), "scan_out": ("output", 35),
}
REGISTER_STATUS = 0x0004


# TRAFFIC AND TABLES
class ReadTables(Tables):
    """Tables that note every literal entry, transition row and class map
    word that the model reads."""

    def __init__(self):
        super().__init__()
        self.units = set()

    def entry(self, index):
        self.units.add(("literal", index))
        return super().entry(index)

    def next_state(self, state, byte_class):
        self.units.add(("row", state))
        return super().next_state(state, byte_class)

    def byte_class(self, class_map, value):
        self.units.add(("class", class_map, value // 8))
        return super().byte_class(class_map, value)


def table_unit(address):
    word = (address - TABLES_BASE) // 4
    if word < TRANSITION_BASE:
        return ("literal", word >> 1)
    if word < CLASS_MAP_BASE:
        return ("row", (word - TRANSITION_BASE) >> 2)
    if word < FILTER_BASES[0]:
        return ("class", (word - CLASS_MAP_BASE) >> 5, (word - CLASS_MAP_BASE) & 31)
    return None


def traffic():
    """One packet for each slice, and the fewest table writes that give each
    of them its match event."""
    packets = []
    for slice_number in range(SLICES):
        packet = Packet(DEFAULT_SLICE_TABLE.index(slice_number), PACKET_BYTES, SEED_BASE + slice_number + 1,
                        inserts=[(FRAGMENT_OFFSET, FRAGMENT)])
        packet.check()
        packets.append(packet)
    datas = [payload(packet) for packet in packets]
    slices = [DEFAULT_SLICE_TABLE[packet.tuser & 0x3F] for packet in packets]

    # The filter bitmaps and the longest reverse span are flops without reset,
    # so they are always written in full. Entries, rows and class map words
    # are written only where the model reads them.
    full = compile_rules(parse_rules(RULE_TEXT, "latency rule")).writes()
    recorder = ReadTables.from_writes(full)
    simulator = Simulator(recorder)
    expected = [simulator.packet(data, sequence, slices[sequence]).events for sequence, data in enumerate(datas)]
    writes = [(address, data) for address, data in full
              if table_unit(address) is None or table_unit(address) in recorder.units]

    try:
        check = Simulator(Tables.from_writes(writes))
        for sequence, data in enumerate(datas):
            if check.packet(data, sequence, slices[sequence]).events != expected[sequence]:
                raise CheckError(f"packet {sequence} gives other events under the reduced tables")
    except TableError as error:
        raise CheckError(f"reduced tables: {error}")
    for sequence, events in enumerate(expected):
        if len(events) != 1 or not events[0] >> 46 & 1:
            raise CheckError(f"packet {sequence} gives {len(events)} events, not one match")
    return packets, slices, writes, [events[0] for events in expected]


def beat_words(packets):
    """Beats as {last, keep, tuser, data}, with the packet and the 64 bytes of
    each. Bytes past the end of a packet carry on its payload stream, as in the
    top-level testbench, so every bank word of every beat is distinct."""
    beats = []
    for number, packet in enumerate(packets):
        count = packet.beats()
        data = xorshift_bytes(packet.seed, BEAT_BYTES * count)
        for offset, value in packet.inserts:
            data[offset:offset + len(value)] = value
        for beat in range(count):
            chunk = bytes(data[BEAT_BYTES * beat:BEAT_BYTES * (beat + 1)])
            kept = min(BEAT_BYTES, packet.length - BEAT_BYTES * beat)
            last = int(beat == count - 1)
            word = last << 608 | ((1 << kept) - 1) << 544 | packet.tuser << 512 | int.from_bytes(chunk, "little")
            beats.append((number, beat, chunk, word))
    words = [chunk[16 * bank:16 * bank + 16] for _, _, chunk, _ in beats for bank in range(4)]
    if len(set(words)) != len(words):
        raise CheckError("two bank words of the traffic are equal, so a write cannot be traced to its beat")
    return beats


# TESTBENCH
def testbench(config_count, beat_count, packet_count, probes, config_file, beat_file):
    inputs = []
    for name, (direction, width) in PORTS.items():
        if direction == "input" and name not in ("clk", "axil_clk"):
            inputs.append(f"    {name} = {width}'d{1 if name == 'm_evt_ready' else 0};")
    watch = "\n".join(f"    if ({valid})\n      $display(\"LATENCY EVT {number} %0d %h\", $time - {HIGH_PS}, {data});"
                      for number, (valid, data) in enumerate(probes))
    return f"""`timescale 1ps/1ps
module latency_tb;
{gatesim.declarations(PORTS)}
  reg [47:0] config_mem [0:{config_count}];
  reg [{BEAT_BITS - 1}:0] beat_mem [0:{beat_count - 1}];
  reg [{BEAT_BITS - 1}:0] beat_word;
  reg [31:0] read_data;
  reg [1:0] response;
  reg done;
  reg released;
  reg aw_hit;
  reg w_hit;
  reg b_hit;
  reg ar_hit;
  reg r_hit;
  integer packet;
  integer beat;
  integer index;
  integer waited;
  integer last_events;

{gatesim.instance("chemung_rex", PORTS)}

  // CLOCKS
  // axil_clk rises with every other rising edge of clk, in the same time step
  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #{LOW_PS};
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #{HIGH_PS};
      clk = 1'b0;
    end
  end

  // OBSERVATIONS
  // Register outputs are read at the falling edge and stamped with the
  // rising edge that loaded them. Netlist flops come up in no defined
  // state, so nothing counts before the resets are released.
  initial begin
    released = 1'b0;
    last_events = 0;
  end

  always @(negedge clk) if (released) begin
    if (m_evt_valid) begin
      $display("LATENCY OUT %0d %h", $time - {HIGH_PS}, m_evt_data);
      if (m_evt_data[47])
        last_events = last_events + 1;
    end
{watch}
  end

  // AXI4-LITE
  // Inputs change at falling edges of clk. A handshake is judged before a
  // rising edge of axil_clk, which follows a falling edge of clk with
  // axil_clk low.
  task axil_write(input [15:0] address, input [31:0] data, output [1:0] result);
    begin
      s_axil_awaddr = address;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
      result = 2'b11;
      done = 1'b0;
      waited = 0;
      while (!done) begin
        aw_hit = !axil_clk && s_axil_awvalid && s_axil_awready;
        w_hit = !axil_clk && s_axil_wvalid && s_axil_wready;
        b_hit = !axil_clk && s_axil_bvalid && s_axil_bready;
        if (b_hit)
          result = s_axil_bresp;
        @(negedge clk);
        if (aw_hit)
          s_axil_awvalid = 1'b0;
        if (w_hit)
          s_axil_wvalid = 1'b0;
        if (b_hit)
          done = 1'b1;
        waited = waited + 1;
        if (waited > {AXIL_TIMEOUT}) begin
          $display("LATENCY FAIL write of %h to %h: no response after {AXIL_TIMEOUT} cycles", data, address);
          $finish;
        end
      end
      s_axil_bready = 1'b0;
    end
  endtask

  task axil_read(input [15:0] address, output [31:0] data, output [1:0] result);
    begin
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
      result = 2'b11;
      data = 32'd0;
      done = 1'b0;
      waited = 0;
      while (!done) begin
        ar_hit = !axil_clk && s_axil_arvalid && s_axil_arready;
        r_hit = !axil_clk && s_axil_rvalid && s_axil_rready;
        if (r_hit) begin
          result = s_axil_rresp;
          data = s_axil_rdata;
        end
        @(negedge clk);
        if (ar_hit)
          s_axil_arvalid = 1'b0;
        if (r_hit)
          done = 1'b1;
        waited = waited + 1;
        if (waited > {AXIL_TIMEOUT}) begin
          $display("LATENCY FAIL read of %h: no response after {AXIL_TIMEOUT} cycles", address);
          $finish;
        end
      end
      s_axil_rready = 1'b0;
    end
  endtask

  // SEQUENCE
  initial begin
{chr(10).join(inputs)}
    $readmemh("{config_file}", config_mem);
    $readmemh("{beat_file}", beat_mem);
    repeat ({RESET_CYCLES}) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    released = 1'b1;

    // Reads complete with SLVERR while the clk domain is in reset
    read_data = 32'd0;
    index = 0;
    while (!read_data[0]) begin
      axil_read(16'h{REGISTER_STATUS:04X}, read_data, response);
      if (response != 2'b00)
        read_data = 32'd0;
      index = index + 1;
      if (index > {DRAIN_POLLS}) begin
        $display("LATENCY FAIL STATUS.DRAINED not set after {DRAIN_POLLS} reads");
        $finish;
      end
    end

    for (index = 0; index < {config_count}; index = index + 1) begin
      axil_write(config_mem[index][47:32], config_mem[index][31:0], response);
      if (response != 2'b00)
        $display("LATENCY FAIL write of %h to %h: response %0d", config_mem[index][31:0],
                 config_mem[index][47:32], response);
    end

    // One packet at a time, each sent once the last event of the one
    // before has left on m_evt
    beat = 0;
    for (packet = 0; packet < {packet_count}; packet = packet + 1) begin
      s_axis_tlast = 1'b0;
      while (!s_axis_tlast) begin
        beat_word = beat_mem[beat];
        s_axis_tdata = beat_word[511:0];
        s_axis_tuser = beat_word[543:512];
        s_axis_tkeep = beat_word[607:544];
        s_axis_tlast = beat_word[608];
        s_axis_tvalid = 1'b1;
        waited = 0;
        while (!s_axis_tready) begin
          @(negedge clk);
          waited = waited + 1;
          if (waited > {BEAT_TIMEOUT}) begin
            $display("LATENCY FAIL beat %0d: s_axis_tready low for {BEAT_TIMEOUT} cycles", beat);
            $finish;
          end
        end
        $display("LATENCY IN %0d %0d", beat, $time + {LOW_PS});
        @(negedge clk);
        beat = beat + 1;
      end
      s_axis_tvalid = 1'b0;
      waited = 0;
      while (last_events <= packet && waited <= {EVENT_TIMEOUT}) begin
        @(negedge clk);
        waited = waited + 1;
      end
    end

    repeat ({QUIET_CYCLES}) @(negedge clk);
    $display("LATENCY DONE %0d", $time);
    $finish;
  end

endmodule
"""


# SOURCES
def net_reference(ports, net):
    """A net of the top netlist as seen from the testbench. OpenROAD writes
    bus ports as vectors and every other net as a scalar, escaped when its
    name holds a bit index."""
    base = net.split("[")[0]
    if base in ports or re.fullmatch(r"[A-Za-z_]\w*", net):
        return f"dut.{net}"
    return f"dut.\\{net} "


def netlist_probes(top):
    probes = []
    for number in range(SLICES):
        name = f"u_slice{number}"
        if name not in top.instances:
            raise CheckError(f"{top.name} has no instance {name}")
        pins = top.instances[name][1]
        if len(pins.get("evt_valid", [])) != 1 or len(pins.get("evt_data", [])) != 64:
            raise CheckError(f"{name} has no evt_valid and 64-bit evt_data")
        valid = net_reference(top.ports, pins["evt_valid"][0])
        data = "{" + ", ".join(net_reference(top.ports, net) for net in pins["evt_data"]) + "}"
        probes.append((valid, data))
    return probes


def check_banks(block):
    banks = sorted(re.search(r"u_bank(\d)\.", name)[1] for name, (master, _) in block.instances.items()
                   if master.startswith("fakeram") and re.search(r"u_window\.u_bank\d\.", name))
    if banks != ["0", "1", "2", "3"]:
        raise CheckError(f"{block.name} holds window banks {banks}, expected 0 to 3")


def netlist_sources(args, work):
    top = gatesim.Netlist(gatesim.netlist_from(args.netlist, work, "level"))
    block = gatesim.Netlist(gatesim.netlist_from(args.block, work, "block"))
    if top.name != "chemung_rex" or block.name != "rex_slice":
        raise CheckError(f"expected chemung_rex with rex_slice, got {top.name} with {block.name}")
    differ = sorted(name for name in set(top.ports) | set(PORTS) if top.ports.get(name) != PORTS.get(name))
    if differ:
        raise CheckError(f"{top.name} ports differ from the interface: {', '.join(differ[:10])}")
    check_banks(block)
    masters = (top.masters() | block.masters()) - {block.name}
    models = gatesim.liberty_models(work) + [SRAM_MODELS]
    gatesim.check_models(masters, models)

    # The slice is built once as a library of its own and bound to all
    # eight instances.
    config = work / "blocks.vlt"
    config.write_text(f'`verilator_config\nhier_block -module "{block.name}"\n')
    return [config, top.path, block.path] + models, netlist_probes(top), ["--hierarchical"]


def rtl_sources():
    files = []
    for folder in ("lib", "slice", "top"):
        found = sorted((ROOT / "rtl" / folder).glob("*.sv"))
        if not found:
            raise CheckError(f"no RTL in rtl/{folder}")
        files += found
    probes = [(f"dut.u_slice{number}.evt_valid", f"dut.u_slice{number}.evt_data") for number in range(SLICES)]
    return files + [gatesim.CLOCK_GATE_MODEL, SRAM_MODELS], probes, []


# RESULTS
WRITE_LINE = re.compile(r"SRAM_WRITE (.+) (\d+) (\d+) ([0-9a-fA-FxXzZ]+)$")
RECORDS = {
    "IN": re.compile(r"LATENCY IN (\d+) (\d+)$"),
    "EVT": re.compile(r"LATENCY EVT (\d) (\d+) ([0-9a-fA-FxXzZ]{16})$"),
    "OUT": re.compile(r"LATENCY OUT (\d+) ([0-9a-fA-FxXzZ]{16})$"),
    "FAIL": re.compile(r"LATENCY FAIL (.+)$"),
    "DONE": re.compile(r"LATENCY DONE (\d+)$"),
}


def read_log(path):
    records = {kind: [] for kind in RECORDS}
    writes = []
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        line = line.strip()
        if line.startswith("SRAM_WRITE"):
            match = WRITE_LINE.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {line[:120]}")
            slice_match = re.search(r"u_slice(\d)\b", match[1])
            bank_match = re.search(r"u_window\W+u_bank(\d)\b", match[1])
            if not slice_match:
                raise CheckError(f"{path}:{number}: write outside a slice: {match[1]}")
            bank = int(bank_match[1]) if bank_match else None
            writes.append((int(slice_match[1]), bank, int(match[2]), match[4].lower()))
        elif line.startswith("LATENCY"):
            kind = line.split()[1] if len(line.split()) > 1 else ""
            match = RECORDS[kind].match(line) if kind in RECORDS else None
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {line[:120]}")
            records[kind].append(match.groups())
    if not records["DONE"]:
        reasons = "".join(f"\n  {message}" for (message,) in records["FAIL"])
        raise CheckError(f"the simulation stopped before its end, see {path}{reasons}")
    return records, writes


def edges(later, earlier):
    difference = later - earlier
    if difference % PERIOD_PS:
        raise CheckError(f"{later} ps and {earlier} ps are not a whole number of clk periods apart")
    return difference // PERIOD_PS


def judge(slices, beats, expected, records, writes):
    """Latencies of each slice, the order wait of each packet and the
    failures found, each with its slice or None for the whole run."""
    failures = [(None, f"bench: {message}") for (message,) in records["FAIL"]]
    captures = {}
    for beat, stamp in records["IN"]:
        if int(beat) in captures:
            raise CheckError(f"beat {beat} captured twice")
        captures[int(beat)] = int(stamp)

    # INGRESS
    bank_writes = {}
    for slice_number, bank, stamp, data in writes:
        if bank is not None:
            bank_writes.setdefault(data, []).append((slice_number, bank, stamp))
    ingress = {}
    for index, (packet, beat, chunk, _) in enumerate(beats):
        target = slices[packet]
        where = f"packet {packet} beat {beat}"
        if index not in captures:
            failures.append((target, f"{where}: never captured at s_axis"))
            continue
        stamps = []
        for bank in range(4):
            word = f"{int.from_bytes(chunk[16 * bank:16 * bank + 16], 'little'):032x}"
            seen = bank_writes.get(word, [])
            elsewhere = sorted({number for number, _, _ in seen if number != target})
            if elsewhere:
                failures.append((target, f"{where}: bank {bank} word also written in slices {elsewhere}"))
            mine = sorted(stamp for number, written, stamp in seen
                          if number == target and written == bank and stamp > captures[index])
            if mine:
                stamps.append(mine[0])
        if len(stamps) != 4:
            failures.append((target, f"slice {target} not reached: {where} written in {len(stamps)} of 4 banks"))
            continue
        if len(set(stamps)) != 1:
            failures.append((target, f"{where}: the four banks are written at different edges"))
        ingress.setdefault(target, []).append(edges(max(stamps), captures[index]))

    # EVENTS
    slice_events = {}
    for number, stamp, data in records["EVT"]:
        slice_events.setdefault(data.lower(), []).append((int(number), int(stamp)))
    outputs = [(int(stamp), data.lower()) for stamp, data in records["OUT"]]
    wanted = {f"{word:016x}" for word in expected}
    for stamp, data in outputs:
        if data not in wanted:
            failures.append((None, f"unexpected event {data} on m_evt at {stamp} ps"))
    event = {}
    order_wait = []
    turn = 0
    for packet, word in enumerate(expected):
        target = slices[packet]
        data = f"{word:016x}"
        out = sorted(stamp for stamp, seen in outputs if seen == data)
        source = sorted(stamp for number, stamp in slice_events.get(data, []) if number == target)
        if len(out) != 1 or len(source) != 1:
            failures.append((target, f"packet {packet} lost: event {data} seen {len(source)} times at "
                                     f"slice {target} and {len(out)} times on m_evt"))
            turn = None
            continue
        # A packet is next in order from the edge that releases the last
        # event of the packet before, and with m_evt_ready high that release
        # loads m_evt_data at the same edge.
        if turn is None:
            failures.append((target, f"packet {packet}: the packet before was lost, so its turn is unknown"))
        else:
            order_wait.append(edges(turn, source[0]) if turn > source[0] else 0)
            event[target] = edges(out[0], max(source[0], turn))
        turn = out[0]
    return ingress, event, order_wait, failures


def report(ingress, event, order_wait, failures, label):
    print(f"{label}: latency in clk edges, limit {LIMIT_EDGES}")
    print(f"{'slice':>5}  {'ingress edges':>13}  {'event edges':>11}  result")
    passed = 0
    for number in range(SLICES):
        beats = ingress.get(number, [])
        ingress_text = "-" if not beats else str(max(beats))
        if len(set(beats)) > 1:
            ingress_text = f"{min(beats)} to {max(beats)}"
        event_text = str(event[number]) if number in event else "-"
        good = (bool(beats) and number in event and max(beats) <= LIMIT_EDGES and event[number] <= LIMIT_EDGES
                and not any(owner == number for owner, _ in failures))
        passed += good
        print(f"{number:>5}  {ingress_text:>13}  {event_text:>11}  {'pass' if good else 'FAIL'}")
    waited = sum(1 for wait in order_wait if wait)
    print(f"Each slice got one packet, sent once the last event of the packet before had left m_evt, so the "
          f"wait for packet order never bound ({waited} of {len(order_wait)} events waited for it).")
    for _, message in failures:
        print(f"FAIL {message}")
    return passed, SLICES - passed + sum(1 for owner, _ in failures if owner is None)


def main():
    parser = argparse.ArgumentParser(description="Measures ingress and event latency of every slice in a "
                                                 "simulation of the top with its slices.")
    parser.add_argument("netlist", nargs="?", help="netlist (.v) or database (.odb) of chemung_rex")
    parser.add_argument("--block", metavar="NETLIST",
                        help="netlist or database of rex_slice, bound to all eight slices")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL in rtl/ instead of netlists")
    parser.add_argument("--work", required=True, help="folder for the testbench, build and results")
    args = parser.parse_args()
    if args.rtl == bool(args.netlist) or bool(args.netlist) != bool(args.block):
        parser.error("give either --rtl or a top netlist with --block")

    start = time.monotonic()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        gatesim.need_tool("verilator")
        packets, slices, writes, expected = traffic()
        beats = beat_words(packets)
        if args.rtl:
            sources, probes, extra = rtl_sources()
            label = "RTL"
        else:
            sources, probes, extra = netlist_sources(args, work)
            label = f"{Path(args.netlist).name} with {Path(args.block).name}"

        config_file = work / "config.mem"
        config_file.write_text(hexfiles.config_lines(writes))
        beat_file = work / "beats.mem"
        beat_file.write_text("".join(f"{word:0{(BEAT_BITS + 3) // 4}X}\n" for *_, word in beats))
        bench = work / "latency_tb.v"
        bench.write_text(testbench(len(writes) + 1, len(beats), len(packets), probes, config_file, beat_file))
        prepared = time.monotonic()

        command = ["verilator", "--binary", "--timing", "--threads", "1", "-j", str(THREADS),
                   "--build-jobs", str(THREADS), "--top-module", "latency_tb", "--Mdir", str(work / "obj"),
                   "-o", "latency", "-MAKEFLAGS", BUILD_FLAGS] + QUIET + extra
        build_time = gatesim.run(command + [str(source) for source in [bench] + sources], work / "verilator.log")
        log = work / "run.log"
        run_time = gatesim.run([str(work / "obj" / "latency"), "+sram_writes"], log, cwd=work,
                               timeout=RUN_TIMEOUT_S)
        records, sram_writes = read_log(log)
        ingress, event, order_wait, failures = judge(slices, beats, expected, records, sram_writes)
    except CheckError as error:
        gatesim.fail_exit(str(error))

    passed, failed = report(ingress, event, order_wait, failures, label)
    print(f"{len(writes) + 1} configuration writes, {len(beats)} beats; prepare {prepared - start:.0f} s, "
          f"build {build_time:.0f} s, simulation {run_time:.0f} s")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
