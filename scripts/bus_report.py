#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gatesim  # noqa: E402
from gatesim import CheckError  # noqa: E402

SLICES = 8
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
ROUTING_LAYER = re.compile(r"M[1-9]$")
GROUPS = (
    ("spine_valid", "input", 1),
    ("spine_tag", "input", 3),
    ("spine_first", "input", 1),
    ("spine_last", "input", 1),
    ("spine_bytes", "input", 7),
    ("spine_seq", "input", 16),
    ("spine_data", "input", 512),
    ("credit_row", "output", 1),
    ("credit_packet", "output", 1),
    ("evt_valid", "output", 1),
    ("evt_data", "output", 64),
    ("evt_credit", "input", 1),
    ("cfg_valid", "input", 1),
    ("cfg_addr", "input", 13),
    ("cfg_wdata", "input", 32),
    ("rst_n", "input", 1),
)
LEFT_OUT = ("clk", "slice_id", "scan_en", "test_mode", "scan_in", "scan_out")
SLICE_OUTPUTS = {name for name, direction, _ in GROUPS if direction == "output"} | {"scan_out"}

CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REPEATER = re.compile(r"(BUF|INV|HB\d)")
REGISTER = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
CONSTANT = re.compile(r"\d+'[bdhoBDHO]")
CONE_LIMIT = 20000
TECH_LEF = gatesim.PLATFORM / "lef" / "asap7_tech_1x_201209.lef"


# DEF
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def def_name(token):
    return re.sub(r"\\(.)", r"\1", token)


class DefNet:
    def __init__(self, name):
        self.name = name
        self.instances = set()
        self.length = dict.fromkeys(LAYERS, 0.0)
        self.vias = 0


class Tokens:
    """Tokens of one NETS statement, each with its line number."""

    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self):
        if self.position >= len(self.tokens):
            self.fail("statement ends early")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            self.fail(f"expected {wanted}, found {token}")

    def integer(self):
        token = self.take()
        if not re.fullmatch(r"-?\d+", token):
            self.fail(f"expected an integer, found {token}")
        return int(token)

    def where(self):
        index = min(self.position, len(self.tokens)) - 1
        return f"{self.path}:{self.tokens[max(index, 0)][1]}"

    def fail(self, message):
        raise CheckError(f"{self.where()}: unparsed NETS line: {message}")


def read_point(tokens, last):
    """( x y [ext] ), where * repeats the coordinate of the point before."""
    tokens.expect("(")
    point = []
    for axis in range(2):
        token = tokens.take()
        if token == "*":
            if last is None:
                tokens.fail("* in the first point of a wire")
            point.append(last[axis])
        elif re.fullmatch(r"-?\d+", token):
            point.append(int(token))
        else:
            tokens.fail(f"expected a coordinate, found {token}")
    if tokens.peek() != ")":
        tokens.integer()
    tokens.expect(")")
    return tuple(point)


def read_wire(tokens, net, scale, vias):
    """One path's routing points, up to the next NEW, + or end of statement.
    A via moves the path on to the via's other routing layer."""
    layer = tokens.take()
    if not ROUTING_LAYER.match(layer):
        tokens.fail(f"{layer} is no routing layer")
    while tokens.peek() in ("TAPER", "TAPERRULE", "STYLE"):
        if tokens.take() != "TAPER":
            tokens.take()
    last = read_point(tokens, None)
    while tokens.peek() not in (None, "NEW", "+", ";"):
        token = tokens.peek()
        if token == "MASK":
            tokens.take()
            tokens.integer()
        elif token == "(":
            point = read_point(tokens, last)
            if point[0] != last[0] and point[1] != last[1]:
                tokens.fail(f"diagonal wire from {last} to {point}")
            length = abs(point[0] - last[0]) + abs(point[1] - last[1])
            if length and layer not in net.length:
                raise CheckError(f"{tokens.where()}: net {net.name} has wire on {layer}, above the signal layers")
            if length:
                net.length[layer] += length / scale
            last = point
        elif token == "RECT":
            tokens.take()
            tokens.expect("(")
            for _ in range(4):
                tokens.integer()
            tokens.expect(")")
        elif token == "VIRTUAL":
            tokens.take()
            last = read_point(tokens, last)
        elif re.fullmatch(r"[A-Za-z_][\w\-.$]*", token):
            tokens.take()
            layers = vias.get(token)
            if layers is None:
                tokens.fail(f"via {token} is defined neither in the DEF nor in the technology LEF")
            if len(layers) != 2 or layer not in layers:
                tokens.fail(f"via {token} ({', '.join(sorted(layers))}) does not land on {layer}")
            layer = (layers - {layer}).pop()
            net.vias += 1
            if tokens.peek() in ORIENTS:
                tokens.take()
        else:
            tokens.fail(f"unexpected {token}")


def read_net(tokens, scale, vias):
    tokens.expect("-")
    net = DefNet(def_name(tokens.take()))

    # CONNECTIONS
    while tokens.peek() == "(":
        tokens.take()
        instance = tokens.take()
        tokens.take()
        if tokens.peek() == "+":
            tokens.take()
            tokens.expect("SYNTHESIZED")
        tokens.expect(")")
        if instance != "*":
            net.instances.add(def_name(instance))

    # OPTIONS AND WIRING
    while tokens.peek() == "+":
        tokens.take()
        keyword = tokens.take()
        if keyword in NET_OPTIONS:
            tokens.take()
        elif keyword == "PROPERTY":
            while tokens.peek() not in (None, "+", ";"):
                tokens.take()
        elif keyword in WIRING:
            read_wire(tokens, net, scale, vias)
            while tokens.peek() == "NEW":
                tokens.take()
                read_wire(tokens, net, scale, vias)
        else:
            tokens.fail(f"unsupported net option + {keyword}")
    tokens.expect(";")
    if tokens.position != len(tokens.tokens):
        tokens.fail("text after the end of the net")
    return net


def lef_vias(path):
    """Routing layers of each fixed via in a technology LEF."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no technology LEF {path}")
    vias = {}
    name = None
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if words[:1] == ["VIA"] and len(words) >= 2:
            name = words[1]
            vias[name] = set()
        elif name and words[:2] == ["END", name]:
            name = None
        elif name and words[:1] == ["LAYER"] and ROUTING_LAYER.match(words[1]):
            vias[name].add(words[1])
    if not vias:
        raise CheckError(f"{path} defines no via")
    return vias


def def_vias(statement):
    """Name and routing layers of one VIAS statement, from + LAYERS or from
    the layers of its shapes."""
    words = [word for word, _ in statement]
    layers = set()
    for index, word in enumerate(words[:-1]):
        if word == "LAYERS":
            layers.update(name for name in words[index + 1:index + 4] if ROUTING_LAYER.match(name))
        elif word in ("RECT", "POLYGON") and ROUTING_LAYER.match(words[index + 1]):
            layers.add(words[index + 1])
    return words[1], layers


def read_def(path, tech_lef=TECH_LEF):
    """Every net of the NETS section with its instances, routed length per
    layer in um and via count."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no file {path}")
    vias = lef_vias(tech_lef)
    scale = None
    declared = None
    nets = {}
    statement = []
    section = None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = int(words[3])
                elif words[:1] in (["VIAS"], ["NETS"]):
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise CheckError(f"{path}:{number}: unparsed {words[0]} header: {line.strip()}")
                    section = words[0]
                    if section == "NETS":
                        if scale is None:
                            raise CheckError(f"{path}: no UNITS DISTANCE MICRONS before NETS")
                        declared = int(words[1])
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise CheckError(f"{path}:{number}: {statement[1][0]} in {section} has no closing ;")
                if section == "NETS":
                    section = "done"
                    break
                section = None
                continue
            for word in words:
                statement.append((word, number))
                if word != ";":
                    continue
                if section == "VIAS":
                    name, layers = def_vias(statement)
                    vias[name] = layers
                else:
                    net = read_net(Tokens(path, statement), scale, vias)
                    if net.name in nets:
                        raise CheckError(f"{path}:{number}: net {net.name} given twice")
                    nets[net.name] = net
                statement = []
    if declared is None:
        raise CheckError(f"{path} has no NETS section")
    if section != "done":
        raise CheckError(f"{path}: {section} section has no END")
    if len(nets) != declared:
        raise CheckError(f"{path}: NETS declares {declared} nets, {len(nets)} found")
    return nets


# TRACING
class TraceError(Exception):
    pass


def block_of(name):
    return name.split(".")[0] if "." in name else "top"


class Top:
    def __init__(self, netlist):
        self.netlist = netlist
        self.pins = {}
        self.drivers = {}
        self.cones = {}
        self.input_ports = set()
        self.output_ports = set()
        for port, (direction, width) in netlist.ports.items():
            bits = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
            (self.input_ports if direction == "input" else self.output_ports).update(bits)
        for name, (master, pins) in netlist.instances.items():
            for pin, nets in pins.items():
                output = pin in SLICE_OUTPUTS if master == "rex_slice" else pin in CELL_OUTPUTS
                for net in nets:
                    if output:
                        self.drivers.setdefault(net, []).append((name, pin))
                    else:
                        self.pins.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.netlist.instances[name][0]

    def net_on(self, name, pin):
        nets = self.netlist.instances[name][1].get(pin, [])
        if len(nets) != 1:
            raise TraceError(f"{name} ({self.master(name)}) has no single net on pin {pin}")
        return nets[0]

    def back(self, net):
        """Source of a slice input bit: the register or port behind it, the
        repeaters passed and the nets on the way."""
        nets = [net]
        repeaters = 0
        while True:
            if CONSTANT.match(net):
                raise TraceError(f"tied to {net}")
            if net in self.input_ports:
                return f"port {net.split('[')[0]}", repeaters, nets
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise TraceError(f"net {net} has {len(drivers)} drivers")
            name, pin = drivers[0]
            master = self.master(name)
            if master == "rex_slice":
                raise TraceError(f"fed through {name} ({pin})")
            if REPEATER.match(master):
                repeaters += 1
                net = self.net_on(name, "A")
                nets.append(net)
                if len(nets) > CONE_LIMIT:
                    raise TraceError(f"repeater loop at {name}")
                continue
            if REGISTER.match(master) and pin in ("Q", "QN"):
                return block_of(name), repeaters, nets
            raise TraceError(f"net {net} is driven by {name} ({master}), neither a repeater nor a register")

    def forward(self, net):
        """Sinks of a slice output bit: the blocks of the registers reached,
        the most repeaters on a branch, the most gates before a register and
        the nets of the repeater tree."""
        blocks = set()
        nets = []
        repeaters = 0
        gates = 0
        waiting = [(net, 0)]
        while waiting:
            net, depth = waiting.pop()
            nets.append(net)
            if len(nets) > CONE_LIMIT:
                raise TraceError(f"repeater tree beyond {CONE_LIMIT} nets")
            repeaters = max(repeaters, depth)
            if net in self.output_ports:
                blocks.add(f"port {net.split('[')[0]}")
            loads = self.pins.get(net, [])
            if not loads and net not in self.output_ports:
                raise TraceError(f"net {net} reaches nothing")
            for name, pin in loads:
                master = self.master(name)
                if master == "rex_slice":
                    raise TraceError(f"fed through {name} ({pin})")
                if REPEATER.match(master):
                    waiting.append((self.net_on(name, "Y"), depth + 1))
                elif REGISTER.match(master):
                    if pin in ("CLK", "SE"):
                        raise TraceError(f"net {net} reaches {name}/{pin}")
                    blocks.add(block_of(name))
                else:
                    cone_gates, cone_blocks = self.cone(name, set())
                    gates = max(gates, cone_gates)
                    blocks |= cone_blocks
        return blocks, repeaters, gates, nets

    def cone(self, name, active):
        """Gates from cell NAME up to the registers that it feeds, counting
        NAME, and the blocks of those registers."""
        if name in self.cones:
            return self.cones[name]
        if name in active:
            raise TraceError(f"combinational loop through {name}")
        if len(active) > CONE_LIMIT:
            raise TraceError(f"logic deeper than {CONE_LIMIT} cells behind {name}")
        active.add(name)
        gates = 1
        blocks = set()
        for pin, nets in self.netlist.instances[name][1].items():
            if pin not in CELL_OUTPUTS:
                continue
            for net in nets:
                if net in self.output_ports:
                    blocks.add(f"port {net.split('[')[0]}")
                for load, load_pin in self.pins.get(net, []):
                    master = self.master(load)
                    if master == "rex_slice":
                        raise TraceError(f"reaches {load} ({load_pin}) through logic")
                    if REGISTER.match(master):
                        if load_pin == "CLK":
                            raise TraceError(f"logic from {name} reaches the clock pin of {load}")
                        blocks.add(block_of(load))
                    else:
                        below, reached = self.cone(load, active)
                        gates = max(gates, below + 1)
                        blocks |= reached
        active.discard(name)
        self.cones[name] = (gates, blocks)
        return gates, blocks


def check_slice(top, name):
    if name not in top.netlist.instances:
        raise CheckError(f"{top.netlist.name} has no instance {name}")
    master, pins = top.netlist.instances[name]
    if master != "rex_slice":
        raise CheckError(f"{name} is a {master}, not a rex_slice")
    known = {port for port, _, _ in GROUPS} | set(LEFT_OUT)
    extra = sorted(set(pins) - known)
    if extra:
        raise CheckError(f"{name} has ports that the report does not know: {', '.join(extra)}")


def trace_group(top, defs, name, port, direction, width):
    """One row: the traced figures of one slice and bus group, or the
    failures of its bits."""
    pins = top.netlist.instances[name][1]
    nets = pins.get(port, [])
    if not nets:
        return None, [f"{name}/{port} is unconnected"]
    if len(nets) != width:
        return None, [f"{name}/{port} has {len(nets)} bits, the interface gives {width}"]
    row = {"blocks": set(), "repeaters": 0, "gates": 0, "length": dict.fromkeys(LAYERS, 0.0),
           "longest": 0.0, "feedthrough": False}
    failures = []
    for offset, net in enumerate(nets):
        bit = f"{name}/{port}[{width - 1 - offset}]" if width > 1 else f"{name}/{port}"
        try:
            if direction == "input":
                if not top.drivers.get(net) and net not in top.input_ports and not CONSTANT.match(net):
                    raise TraceError("unconnected, no driver")
                source, repeaters, path = top.back(net)
                row["blocks"].add(source)
            else:
                if not top.pins.get(net) and net not in top.output_ports:
                    raise TraceError("unconnected, no load")
                blocks, repeaters, gates, path = top.forward(net)
                if not blocks:
                    raise TraceError("reaches no register or port")
                row["blocks"] |= blocks
                row["gates"] = max(row["gates"], gates)
        except TraceError as error:
            if str(error).startswith("fed through"):
                row["feedthrough"] = True
            failures.append(f"{bit}: {error}")
            continue
        row["repeaters"] = max(row["repeaters"], repeaters)
        total = 0.0
        for wire in path:
            if wire not in defs:
                raise CheckError(f"net {wire} of {bit} is not in the DEF")
            instances = {instance for instance, _ in top.pins.get(wire, []) + top.drivers.get(wire, [])}
            if wire in top.input_ports or wire in top.output_ports:
                instances.add("PIN")
            if instances != defs[wire].instances:
                raise CheckError(f"net {wire} connects other instances in the DEF than in the netlist")
            for layer in LAYERS:
                row["length"][layer] += defs[wire].length[layer]
                total += defs[wire].length[layer]
        row["longest"] = max(row["longest"], total)
    return (None if failures else row), failures


# REPORT
HEADINGS = ("slice", "bits", "{block}", "repeaters", "gates") + tuple(f"{layer} um" for layer in LAYERS) + \
           ("longest um", "feedthrough")


def cells(number, width, row):
    if row is None:
        return [str(number), str(width), "-", "-", "-"] + ["-"] * len(LAYERS) + ["-", "-"]
    return ([str(number), str(width), ", ".join(sorted(row["blocks"])), str(row["repeaters"]), str(row["gates"])]
            + [f"{row['length'][layer]:.1f}" for layer in LAYERS]
            + [f"{row['longest']:.1f}", "yes" if row["feedthrough"] else "no"])


def headings(direction):
    block = "source" if direction == "input" else "sink"
    return [heading.format(block=block) for heading in HEADINGS]


def print_table(port, direction, rows):
    print(f"\n{port} ({'into' if direction == 'input' else 'out of'} the slice)")
    table = [headings(direction)] + rows
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    for line in table:
        print("  ".join(text.rjust(size) if column != 2 else text.ljust(size)
                        for column, (text, size) in enumerate(zip(line, widths))))


def rst_table(port, direction, rows):
    lines = [f".. list-table:: {port}, {'into' if direction == 'input' else 'out of'} the slice",
             "   :header-rows: 1", ""]
    for line in [headings(direction)] + rows:
        lines.append(f"   * - {line[0]}")
        lines += [f"     - {text}" for text in line[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Traces the spine-edge ports of every slice in the top's netlist "
                                                 "and sums their routed wire from its DEF.")
    parser.add_argument("netlist", help="netlist (.v) or database (.odb) of chemung_rex")
    parser.add_argument("def_file", metavar="def", help="DEF of the same design, routed or not")
    parser.add_argument("--rst", metavar="FILE", help="also write the tables as reStructuredText")
    parser.add_argument("--work", help="folder for the netlist written from a database")
    args = parser.parse_args()
    if args.netlist.endswith(".odb") and not args.work:
        parser.error("a database needs --work")

    try:
        if args.work:
            Path(args.work).mkdir(parents=True, exist_ok=True)
        netlist = gatesim.Netlist(gatesim.netlist_from(args.netlist, args.work, "bus_top"))
        if netlist.name != "chemung_rex":
            raise CheckError(f"expected chemung_rex, got {netlist.name}")
        defs = read_def(args.def_file)
        top = Top(netlist)
        names = [f"u_slice{number}" for number in range(SLICES)]
        for name in names:
            check_slice(top, name)

        passed = 0
        failures = []
        tables = []
        for port, direction, width in GROUPS:
            rows = []
            for number, name in enumerate(names):
                row, found = trace_group(top, defs, name, port, direction, width)
                failures += found
                passed += row is not None
                rows.append(cells(number, width, row))
            print_table(port, direction, rows)
            tables.append(rst_table(port, direction, rows))
    except CheckError as error:
        gatesim.fail_exit(str(error))

    routed = sum(1 for net in defs.values() if any(net.length.values()))
    print(f"\nNot reported: {', '.join(LEFT_OUT)} (clock, slice number ties and test ports).")
    print("Source and sink blocks are the first level of the register's instance name. Gates count the cells "
          "between the bus and a receiving register, repeaters only those ahead of the first gate.")
    print("A net that serves several slices counts in full in the length of each of them.")
    print(f"{routed} of {len(defs)} nets in {Path(args.def_file).name} carry routed wire.")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if args.rst and not failures:
        header = f".. Generated by scripts/bus_report.py from {args.netlist} and {args.def_file}.\n\n"
        Path(args.rst).write_text(header + "\n".join(tables))
        print(f"tables written to {args.rst}")
    elif args.rst:
        print(f"no tables written to {args.rst}")
    failed = len(names) * len(GROUPS) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
