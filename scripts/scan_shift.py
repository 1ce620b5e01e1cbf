#!/usr/bin/env python3
import argparse
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gatesim  # noqa: E402
from gatesim import CheckError  # noqa: E402

PATTERN_BITS = 64
TAIL_BITS = 16
HALF_PERIOD_NS = 5
# The model runs for seconds, so its C++ is compiled without optimization. At
# -Os the slice took five times as long to build.
BUILD_FLAGS = "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
QUIET = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN"]
FIXED_INPUTS = {"scan_en": 1, "test_mode": 1}
CHAIN_LINE = re.compile(r"scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\S+)\s+(\d+)\s+[\d.]+\s+(\S+)\s+(\S+)$")


def read_chains(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no chain report {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if number == 1 and line.startswith("input"):
            continue
        match = CHAIN_LINE.match(line.strip())
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        bit_in, bit_out, clock, length = int(match[1]), int(match[2]), match[3], int(match[4])
        if bit_in != bit_out:
            raise CheckError(f"{path}:{number}: scan_in[{bit_in}] ends at scan_out[{bit_out}]")
        chains[bit_in] = (clock, length)
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


# EXPECTED LENGTHS
# A bit that is not on the level's own chains must pass through port buffers
# into a hardened block, whose chain report gives the length.
def expected_lengths(top, own_chains, blocks):
    width = gatesim.port_bits(top.ports, "scan_in")
    if gatesim.port_bits(top.ports, "scan_out") != width:
        raise CheckError("scan_in and scan_out differ in width")
    loads = top.loads()
    expected = {}
    for bit in range(width):
        if bit in own_chains:
            expected[bit] = (own_chains[bit][1], "own chain")
            continue
        net = f"scan_in[{bit}]"
        driver = None
        while True:
            reached = [load for load in loads.get(net, []) if load[:2] != driver]
            if len(reached) != 1:
                raise CheckError(f"scan_in[{bit}] has {len(reached)} loads on net {net}, expected one")
            name, pin, index = reached[0]
            master = top.instances[name][0]
            if master.startswith("BUF") and pin == "A":
                net = top.instances[name][1]["Y"][0]
                driver = (name, "Y")
                continue
            if master in blocks and pin == "scan_in":
                block_chains = blocks[master][1]
                if index not in block_chains:
                    raise CheckError(f"{master} has no chain at scan_in[{index}]")
                expected[bit] = (block_chains[index][1], f"{name} scan_in[{index}]")
                break
            raise CheckError(f"scan_in[{bit}] reaches {name}/{pin} ({master}), which is no chain")
    extra = set(own_chains) - set(range(width))
    if extra:
        raise CheckError(f"chain report names bits beyond scan_in: {sorted(extra)}")
    return expected


def patterns(width):
    chosen = {}
    for bit in range(width):
        generator = random.Random(0x5CA7 + bit)
        while True:
            bits = [generator.getrandbits(1) for _ in range(PATTERN_BITS)]
            if 8 < sum(bits) < PATTERN_BITS - 8:
                break
        chosen[bit] = bits
    return chosen


# TESTBENCH
def testbench(top, clocks, cycles, stream_file, out_file):
    width = gatesim.port_bits(top.ports, "scan_in")
    settings = []
    for name, (direction, port_width) in top.ports.items():
        if direction != "input" or name == "scan_in" or name in clocks:
            continue
        value = FIXED_INPUTS.get(name, 1 if name.endswith("_n") else 0)
        settings.append(f"    {name} = {port_width}'d{value};")
    rise = "\n".join(f"      {clock} = 1'b1;" for clock in clocks)
    fall = "\n".join(f"      {clock} = 1'b0;" for clock in clocks)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
{gatesim.declarations(top.ports)}
  reg [{width - 1}:0] stream [0:{cycles - 1}];
  integer cycle;
  integer out_file;

{gatesim.instance(top.name, top.ports)}

  initial begin
{chr(10).join(settings)}
{fall}
    $readmemb("{stream_file}", stream);
    out_file = $fopen("{out_file}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stream[cycle];
      #{HALF_PERIOD_NS};
{rise}
      #{HALF_PERIOD_NS};
{fall}
      $fdisplay(out_file, "%b", scan_out);
    end
    $fclose(out_file);
    $finish;
  end

endmodule
"""


# RESULTS
# After the rising edge of cycle t the last flop of a chain of length L holds
# the bit shifted in at cycle t - L + 1, inverted once per flop.
def judge(expected, chosen, samples, cycles):
    failures = 0
    for bit in sorted(expected):
        length, source = expected[bit]
        pattern = chosen[bit]
        sent = pattern + [0] * (cycles - PATTERN_BITS)
        seen = [line[-1 - bit] for line in samples]
        inversion = length % 2
        window = range(length - 1, length - 1 + PATTERN_BITS + TAIL_BITS)
        wanted = [str(sent[t - length + 1] ^ inversion) for t in window]
        got = [seen[t] for t in window]
        if got == wanted:
            print(f"PASS scan_in[{bit}] to scan_out[{bit}]: {length} flops ({source})")
            continue
        failures += 1
        print(f"FAIL scan_in[{bit}] to scan_out[{bit}]: {length} flops expected ({source}); {locate(pattern, seen)}")
    return failures


def locate(pattern, seen):
    if any(value not in "01" for value in seen[-TAIL_BITS:]):
        return f"scan_out ends at {''.join(seen[-TAIL_BITS:])}"
    for flops in range(1, len(seen) - PATTERN_BITS + 2):
        window = seen[flops - 1:flops - 1 + PATTERN_BITS]
        for inversion in (0, 1):
            if window == [str(value ^ inversion) for value in pattern]:
                kind = "inverted" if inversion else "not inverted"
                return f"the pattern arrives after {flops} flops, {kind}"
    return "the pattern never arrives"


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", help="netlist (.v) or database (.odb) of the level")
    parser.add_argument("chains", help="chain report of the level")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NETLIST", "CHAINS"),
                        help="netlist or database of a hardened block, and its chain report")
    parser.add_argument("--work", required=True, help="folder for the testbench, build and results")
    args = parser.parse_args()

    start = time.monotonic()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        gatesim.need_tool("verilator")
        top = gatesim.Netlist(gatesim.netlist_from(args.netlist, work, "level"))
        own_chains = read_chains(args.chains)
        blocks = {}
        for index, (netlist, chains) in enumerate(args.block):
            block = gatesim.Netlist(gatesim.netlist_from(netlist, work, f"block{index}"))
            blocks[block.name] = (block, read_chains(chains))
        expected = expected_lengths(top, own_chains, blocks)
        clocks = sorted({clock for clock, _ in own_chains.values()})
        for clock in clocks:
            if top.ports.get(clock, ("", 0))[0] != "input":
                raise CheckError(f"chain clock {clock} is no input of {top.name}")

        netlists = [top] + [block for block, _ in blocks.values()]
        masters = set().union(*(netlist.masters() for netlist in netlists)) - set(blocks)
        models = gatesim.liberty_models(work) + gatesim.sram_models(masters, work)
        gatesim.check_models(masters, models)

        width = gatesim.port_bits(top.ports, "scan_in")
        cycles = max(length for length, _ in expected.values()) + PATTERN_BITS + TAIL_BITS
        chosen = patterns(width)
        stream = work / "stream.mem"
        with open(stream, "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(chosen[bit][cycle]) if cycle < PATTERN_BITS else "0"
                                     for bit in reversed(range(width))) + "\n")
        samples_file = work / "scan_out.txt"
        bench = work / "scan_shift_tb.v"
        bench.write_text(testbench(top, clocks, cycles, stream, samples_file))
        prepared = time.monotonic()

        # Each hardened block is built once, as a library of its own. Built
        # flat, every copy of the slice became code of its own, and the top
        # took 13 minutes to build against 4 this way.
        config = work / "blocks.vlt"
        config.write_text("`verilator_config\n" + "".join(f'hier_block -module "{name}"\n' for name in blocks))
        sources = [config, bench] + [netlist.path for netlist in netlists] + models
        command = ["verilator", "--binary", "--timing", "-j", str(gatesim.THREADS), "--top-module", "scan_shift_tb",
                   "--Mdir", str(work / "obj"), "-o", "scan_shift", "-MAKEFLAGS", BUILD_FLAGS] + QUIET
        if blocks:
            command.append("--hierarchical")
        build_time = gatesim.run(command + [str(source) for source in sources], work / "verilator.log")
        if samples_file.exists():
            samples_file.unlink()
        run_time = gatesim.run([str(work / "obj" / "scan_shift")], work / "run.log", cwd=work)
        if not samples_file.is_file():
            raise CheckError(f"the simulation wrote no {samples_file}")
        samples = samples_file.read_text().split()
        if len(samples) != cycles or any(len(line) != width for line in samples):
            raise CheckError(f"{samples_file} holds {len(samples)} samples, expected {cycles} of {width} bits")
    except CheckError as error:
        gatesim.fail_exit(str(error))

    failures = judge(expected, chosen, samples, cycles)
    print(f"{top.name}: {len(expected)} chains, {cycles} shift cycles; prepare {prepared - start:.0f} s, "
          f"build {build_time:.0f} s, simulation {run_time:.0f} s")
    print(f"{len(expected) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
