#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gatesim  # noqa: E402
from gatesim import CheckError  # noqa: E402


def chain_flops(netlist, bit):
    loads = netlist.loads()
    net = f"scan_in[{bit}]"
    driver = None
    flops = []
    while True:
        reached = [load for load in loads.get(net, []) if load[:2] != driver]
        scan_inputs = [load for load in reached if load[1] == "SI"]
        buffers = [load for load in reached if load[1] == "A" and netlist.instances[load[0]][0].startswith("BUF")]
        if len(scan_inputs) == 1:
            name = scan_inputs[0][0]
            flops.append(name)
            net = netlist.instances[name][1]["QN"][0]
            driver = (name, "QN")
        elif not flops and len(buffers) == 1:
            name = buffers[0][0]
            net = netlist.instances[name][1]["Y"][0]
            driver = (name, "Y")
        else:
            return flops


def port_register(netlist, port):
    """The flop behind output PORT, through its port buffer and any buffers
    or inverters."""
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin in ("Y", "QN"):
            if pin in pins:
                drivers[pins[pin][0]] = (name, master, pin)
    net = port
    while net in drivers:
        name, master, pin = drivers[net]
        if pin == "QN":
            return name
        if not master.startswith(("BUF", "INV")):
            break
        net = netlist.instances[name][1]["A"][0]
    raise CheckError(f"{port} is driven by no register through buffers and inverters")


def rewire(text, instance, pin, net):
    escaped = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_]\w*", instance) else instance
    start = text.find(f" {escaped} (")
    if start < 0:
        raise CheckError(f"no instance {instance}")
    end = text.index(";", start)
    statement, count = re.subn(rf"\.{pin}\((?:\\\S+ |[^)])*\)", lambda match: f".{pin}({net})", text[start:end],
                               count=1)
    if count != 1:
        raise CheckError(f"{instance} has no pin {pin}")
    return text[:start] + statement + text[end:]


def name_in_text(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) else "\\" + net + " "


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a netlist with one planted fault.")
    parser.add_argument("netlist")
    parser.add_argument("damaged")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut-chain", type=int, metavar="BIT",
                       help="the middle flop of chain BIT shifts its own QN, as before stitching")
    fault.add_argument("--open-port", metavar="PORT", help="the port buffer of output PORT loses its input")
    fault.add_argument("--unreset-port", metavar="PORT",
                       help="the register behind output PORT loads its own QN, so it never leaves its power-up state")
    args = parser.parse_args()

    try:
        netlist = gatesim.Netlist(args.netlist)
        text = Path(args.netlist).read_text()
        if args.cut_chain is not None:
            flops = chain_flops(netlist, args.cut_chain)
            if len(flops) < 3:
                raise CheckError(f"chain {args.cut_chain} has {len(flops)} flops")
            middle = flops[len(flops) // 2]
            own = netlist.instances[middle][1]["QN"][0]
            text = rewire(text, middle, "SI", name_in_text(own))
            print(f"{middle}, flop {len(flops) // 2 + 1} of {len(flops)} on chain {args.cut_chain}, now shifts its own QN")
        elif args.unreset_port:
            register = port_register(netlist, args.unreset_port)
            own = netlist.instances[register][1]["QN"][0]
            text = rewire(text, register, "D", name_in_text(own))
            print(f"{register}, the register behind {args.unreset_port}, now loads its own QN")
        else:
            drivers = [name for name, (master, pins) in netlist.instances.items()
                       if master.startswith("BUF") and pins.get("Y") == [args.open_port]]
            if len(drivers) != 1:
                raise CheckError(f"{args.open_port} is driven by no port buffer")
            text = rewire(text, drivers[0], "A", "damage_open")
            print(f"{drivers[0]}, the port buffer of {args.open_port}, now has an open input")
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    Path(args.damaged).write_text(text)


if __name__ == "__main__":
    main()
