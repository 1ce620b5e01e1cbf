import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
LIB_DIR = PLATFORM / "lib" / "NLDM"
VERILOG_DIR = PLATFORM / "verilog"
SCRIPTS = Path(__file__).resolve().parent
THREADS = 4

VT_FLAVOURS = ("LVT", "RVT", "SLVT")
CELL_LIBERTY = (
    "asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
)
CELL_VERILOG = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)
CLOCK_GATE_MODEL = SCRIPTS / "asap7_icg.v"


class CheckError(Exception):
    pass


def need_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} is not installed")
    return path


def run(command, log, cwd=None, timeout=1800):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{Path(command[0]).name} failed ({result.returncode}), see {log}:\n  " + "\n  ".join(tail))
    return time.monotonic() - start


# NETLISTS
def netlist_from(path, work, label):
    """A Verilog netlist as given, or written from an OpenROAD database to
    LABEL.v in the work folder."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no file {path}")
    if path.suffix != ".odb":
        return path
    netlist = Path(work) / f"{label}.v"
    script = Path(work) / f"{label}_write.tcl"
    # fill, decap and tap cells have no signal pins and no model, so they are
    # left out of the netlist
    script.write_text(
        f"read_db {{{path.resolve()}}}\n"
        "set physical {}\n"
        "foreach lib [[ord::get_db] getLibs] {\n"
        "  foreach master [$lib getMasters] {\n"
        "    set signal 0\n"
        "    foreach mterm [$master getMTerms] {\n"
        "      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }\n"
        "    }\n"
        "    if {!$signal} { lappend physical [$master getName] }\n"
        "  }\n"
        "}\n"
        f"write_verilog -remove_cells $physical {{{netlist.resolve()}}}\n")
    run([need_tool("openroad"), "-exit", "-no_init", "-no_splash", str(script)], Path(work) / f"{label}_write.log")
    if not netlist.is_file():
        raise CheckError(f"openroad wrote no netlist from {path}")
    return netlist


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|\S")


class Netlist:
    """One module of a netlist written by OpenROAD: ports, and instances with
    their pin connections. A bus pin maps to its nets, most significant first."""

    def __init__(self, path):
        self.path = Path(path)
        text = self.path.read_text()
        tokens = [match.group(0) for match in TOKEN.finditer(text)]
        if tokens.count("module") != 1:
            raise CheckError(f"{path} must hold exactly one module")
        self.name = tokens[tokens.index("module") + 1]
        self.ports = {}
        self.instances = {}
        position = tokens.index(";", tokens.index("module")) + 1
        while tokens[position] != "endmodule":
            statement_end = tokens.index(";", position)
            statement = tokens[position:statement_end]
            position = statement_end + 1
            if statement[0] in ("input", "output", "inout"):
                self.ports[statement[-1]] = (statement[0], self._width(statement))
            elif statement[0] == "wire":
                continue
            elif len(statement) > 2 and statement[2] == "(":
                self.instances[self._name(statement[1])] = (statement[0], self._pins(statement))
            else:
                raise CheckError(f"{path}: unparsed statement {' '.join(statement[:8])}")

    @staticmethod
    def _name(token):
        return token[1:] if token.startswith("\\") else token

    @staticmethod
    def _width(statement):
        if statement[1] == "[":
            return int(statement[2]) - int(statement[4]) + 1
        return 1

    def _pins(self, statement):
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                nets = []
                index += 2
                while True:
                    token = statement[index]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif token not in ("{", "}", ","):
                        nets.append(self._name(token))
                    index += 1
                pins[pin] = nets
            index += 1
        return pins

    def masters(self):
        return {master for master, _ in self.instances.values()}

    def loads(self):
        """Net to the (instance, pin, bit) that it reaches, bit counted from 0 at the LSB."""
        found = {}
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                for offset, net in enumerate(nets):
                    found.setdefault(net, []).append((name, pin, len(nets) - 1 - offset))
        return found


def port_bits(ports, name):
    if name not in ports:
        raise CheckError(f"no port {name}")
    return ports[name][1]


# CELL MODELS
def liberty_models(work):
    """Verilog models of every ASAP7 cell, built by Yosys from the platform's
    Liberty functions. The clock gate has a state table that Yosys skips, so
    it comes from the project's own model."""
    models = Path(work) / "asap7_cells.v"
    script = Path(work) / "asap7_cells.ys"
    lines = []
    for vt in VT_FLAVOURS:
        for name in CELL_LIBERTY:
            library = LIB_DIR / name.format(vt=vt)
            if not library.is_file():
                raise CheckError(f"no Liberty file {library}")
            lines.append(f"read_liberty -ignore_miss_func {library}")
    lines.append(f"write_verilog -noattr {models}")
    script.write_text("\n".join(lines) + "\n")
    run([need_tool("yosys"), "-q", "-s", str(script)], Path(work) / "asap7_cells.log")
    return [models, CLOCK_GATE_MODEL, VERILOG_DIR / "stdcell" / "empty.v"]


def platform_models(work):
    """The platform's own Verilog cell models, which carry the four states
    through their primitives. Only the RVT flavour is shipped."""
    models = [VERILOG_DIR / "stdcell" / name for name in CELL_VERILOG]
    models.append(VERILOG_DIR / "stdcell" / "empty.v")
    for model in models:
        if not model.is_file():
            raise CheckError(f"no cell model {model}")
    return models


# The flavours differ in timing alone, so a netlist is simulated with every
# cell in its RVT twin.
VT_SUFFIX = re.compile(r"_ASAP7_75t_(?:L|SL)\b")


def rvt_name(master):
    return VT_SUFFIX.sub("_ASAP7_75t_R", master)


def rvt_netlist(netlist, work):
    mapped = Path(work) / (Path(netlist).stem + "_rvt.v")
    mapped.write_text(VT_SUFFIX.sub("_ASAP7_75t_R", Path(netlist).read_text()))
    return mapped


def sram_models(masters, work):
    """fakeram models from the platform, each read through a copy without its
    specify block. Icarus rejects the block (an edge on a path without a data
    source), and it holds zero delays alone."""
    models = []
    for master in sorted(m for m in masters if m.startswith("fakeram")):
        source = VERILOG_DIR / f"{master}.v"
        if not source.is_file():
            raise CheckError(f"no model for {master} in {VERILOG_DIR}")
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", source.read_text(), flags=re.S)
        copy = Path(work) / f"{master}.v"
        copy.write_text(text)
        models.append(copy)
    return models


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+([\w$]+)", Path(path).read_text(errors="replace"), flags=re.M))
    return names


def check_models(masters, models):
    missing = set(masters) - defined_modules(models)
    if missing:
        raise CheckError("no model for " + ", ".join(sorted(missing)[:10]))


# TESTBENCH TEXT
def declarations(ports):
    lines = []
    for name, (direction, width) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {kind} {vector}{name};")
    return "\n".join(lines)


def instance(module, ports, name="dut"):
    connections = ",\n".join(f"    .{port}({port})" for port in ports)
    return f"  {module} {name} (\n{connections}\n  );"


def fail_exit(message):
    print(f"FAIL {message}")
    print("0 passed, 1 failed")
    sys.exit(1)
