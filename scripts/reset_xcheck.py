#!/usr/bin/env python3
import argparse
import fnmatch
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gatesim  # noqa: E402
from gatesim import CheckError  # noqa: E402

# Clocks and resets follow the top-level testbench. clk runs at 889 ps and
# axil_clk rises with every other rising edge of clk. Both resets are held for
# 16 clk cycles and released 0.1 ns after a common rising edge.
HIGH_PS = 444
LOW_PS = 445
RESET_CYCLES = 16
DRIVE_PS = 100
# The clk domain leaves reset 3 synchronizer edges and a 32-cycle stretch after
# the pin, and the slices 3 edges later, so checking starts well after that.
SETTLE_CYCLES = 64
CHECK_CYCLES = 64
IDLE_HIGH = {"m_evt_ready"}
CONTROLS = ("*valid", "*ready")


def testbench(top, controls, samples_file):
    clocks = [name for name in ("clk", "axil_clk") if name in top.ports]
    if "clk" not in clocks:
        raise CheckError(f"{top.name} has no clk input")
    resets = [name for name, (direction, _) in top.ports.items() if direction == "input" and name.endswith("rst_n")]
    if not resets:
        raise CheckError(f"{top.name} has no reset input")
    settings = []
    for name, (direction, width) in top.ports.items():
        if direction == "input" and name not in clocks and name not in resets:
            settings.append(f"    {name} = {width}'d{1 if name in IDLE_HIGH else 0};")
    assert_reset = "\n".join(f"    {name} = 1'b0;" for name in resets)
    release = "\n".join(f"    {name} = 1'b1;" for name in resets)
    divided = "      axil_clk = ~axil_clk;" if "axil_clk" in clocks else ""
    watched = ", ".join(controls)
    total = RESET_CYCLES + SETTLE_CYCLES + CHECK_CYCLES
    return f"""`timescale 1ns/1ps
module reset_xcheck_tb;
{gatesim.declarations(top.ports)}
  integer cycle;
  integer out_file;

{gatesim.instance(top.name, top.ports)}

  initial begin
    clk = 1'b0;
{"    axil_clk = 1'b0;" if "axil_clk" in clocks else ""}
    forever begin
      #({LOW_PS / 1000:.3f});
      clk = 1'b1;
{divided}
      #({HIGH_PS / 1000:.3f});
      clk = 1'b0;
    end
  end

  initial begin
{chr(10).join(settings)}
{assert_reset}
    out_file = $fopen("{samples_file}", "w");
    for (cycle = 0; cycle < {total}; cycle = cycle + 1) begin
      @(posedge clk);
      if (cycle == {RESET_CYCLES}) begin
        #({DRIVE_PS / 1000:.3f});
{release}
      end
      @(negedge clk);
      $fdisplay(out_file, "%0d %b", cycle, {{{watched}}});
    end
    $fclose(out_file);
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Resets a netlist in four-state simulation and checks that no "
                                                 "handshake output is X or Z afterwards.")
    parser.add_argument("netlist", help="netlist (.v) or database (.odb) of the level")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist or database of a hardened block")
    parser.add_argument("--work", required=True, help="folder for the testbench, build and results")
    args = parser.parse_args()

    start = time.monotonic()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        gatesim.need_tool("iverilog")
        gatesim.need_tool("vvp")
        top = gatesim.Netlist(gatesim.netlist_from(args.netlist, work, "level"))
        blocks = [gatesim.Netlist(gatesim.netlist_from(path, work, f"block{index}"))
                  for index, path in enumerate(args.block)]
        netlists = [top] + blocks
        controls = [name for name, (direction, width) in top.ports.items()
                    if direction == "output" and any(fnmatch.fnmatch(name, pattern) for pattern in CONTROLS)]
        if not controls:
            raise CheckError(f"{top.name} has no valid or ready output")
        widths = [top.ports[name][1] for name in controls]

        masters = set().union(*(netlist.masters() for netlist in netlists)) - {block.name for block in blocks}
        models = gatesim.platform_models(work) + gatesim.sram_models(masters, work)
        gatesim.check_models({gatesim.rvt_name(master) for master in masters}, models)
        sources = [gatesim.rvt_netlist(netlist.path, work) for netlist in netlists]
        samples_file = work / "controls.txt"
        bench = work / "reset_xcheck_tb.v"
        bench.write_text(testbench(top, controls, samples_file))
        prepared = time.monotonic()

        compile_time = gatesim.run(["iverilog", "-g2012", "-o", str(work / "reset_xcheck.vvp"),
                                    "-s", "reset_xcheck_tb", str(bench)] + [str(path) for path in sources + models],
                                   work / "iverilog.log")
        if samples_file.exists():
            samples_file.unlink()
        run_time = gatesim.run(["vvp", "-n", str(work / "reset_xcheck.vvp")], work / "run.log", cwd=work)
        if not samples_file.is_file():
            raise CheckError(f"the simulation wrote no {samples_file}")
        lines = samples_file.read_text().splitlines()
        total = RESET_CYCLES + SETTLE_CYCLES + CHECK_CYCLES
        if len(lines) != total:
            raise CheckError(f"{samples_file} holds {len(lines)} samples, expected {total}")
    except CheckError as error:
        gatesim.fail_exit(str(error))

    failures = 0
    known_from = None
    for line in lines:
        cycle, values = line.split()
        cycle = int(cycle)
        if len(values) != sum(widths):
            gatesim.fail_exit(f"sample of cycle {cycle} has {len(values)} bits, expected {sum(widths)}")
        unknown = []
        offset = 0
        for name, width in zip(controls, widths):
            value = values[offset:offset + width]
            offset += width
            if any(bit not in "01" for bit in value):
                unknown.append(f"{name}={value}")
        after = cycle - RESET_CYCLES
        if unknown:
            known_from = None
        elif known_from is None:
            known_from = after
        if after >= SETTLE_CYCLES and unknown:
            failures += 1
            if failures <= 10:
                print(f"FAIL {after} cycles after reset: {', '.join(unknown)}")

    print(f"{top.name}: {', '.join(controls)} checked from {SETTLE_CYCLES} to "
          f"{SETTLE_CYCLES + CHECK_CYCLES - 1} cycles after reset; known from "
          f"{'never' if known_from is None else f'{known_from} cycles after reset'}")
    print(f"prepare {prepared - start:.0f} s, compile {compile_time:.0f} s, simulation {run_time:.0f} s")
    passed = CHECK_CYCLES - failures
    print(f"{passed} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
