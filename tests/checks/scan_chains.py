#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced along SI and D from each scan_out back to its scan_in."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flavour_models import read_kit_ports  # noqa: E402

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*$")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)$")
MACRO_OUTPUTS = {"rd_out"}
CONSTANT = re.compile(r"^\d*'[bh][01]$")

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LOCKUP_LATCH = re.compile(r"^D[LH]Lx")
BUFFER = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
OUTPUT_GATE = re.compile(r"^AND2x")


class Netlist:
    """Instances, their pins and the driver of every net, from one flat structural module."""

    def __init__(self, path, kit_models):
        kit = read_kit_ports(kit_models)
        self.instances = []
        self.inputs = set()
        self.driver = {}
        self.scan_flops = []
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            declared = PORT_DECLARATION.match(statement)
            if declared:
                self._declare(declared)
                continue
            match = STATEMENT.match(statement)
            if not match or match.group(1) in ("module", "wire", "input", "output", "inout", "assign"):
                continue
            cell, name, body = match.groups()
            pins = {pin: net for pin, net in PIN.findall(body)}
            index = len(self.instances)
            self.instances.append((cell, name.strip(), pins))
            outputs = self._outputs(kit, cell)
            for pin, net in pins.items():
                if pin in outputs and net:
                    self.driver[net] = (index, pin)
            if SCAN_FLOP.match(cell):
                self.scan_flops.append(index)

    def _declare(self, declared):
        direction, high, low, name = declared.groups()
        if direction != "input":
            return
        if high is None:
            self.inputs.add(name)
            return
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            self.inputs.add(f"{name}[{bit}]")

    @staticmethod
    def _outputs(kit, cell):
        twin = FLAVOUR.sub("_ASAP7_75t_R", cell)
        if twin in kit:
            return {port for port, direction in kit[twin]["direction"].items() if direction == "output"}
        return MACRO_OUTPUTS

    def source_port(self, net, limit=64):
        """Input port reached from a net backwards through buffers and inverters, else None."""
        for _ in range(limit):
            if net in self.inputs:
                return net
            if net not in self.driver:
                return None
            cell, _, pins = self.instances[self.driver[net][0]]
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                return None
            net = pins.get("A", "")
        return None


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverters = 0
        self.latches = 0
        self.start = "not traced"
        self.complete = False

    @property
    def parity(self):
        return (len(self.flops) + self.inverters) % 2


# The trace runs from the output because every net has one driver, so a broken chain still shows which flops feed
# its scan_out, and those are the flops that the simulation sees.
def trace_chain(netlist, index):
    chain = Chain(index)
    out_net = f"scan_out[{index}]"
    if out_net not in netlist.driver:
        chain.start = f"{out_net} has no driver"
        return chain
    cell, name, pins = netlist.instances[netlist.driver[out_net][0]]

    # Port buffer and any repair buffers between the output gate and the port
    for _ in range(64):
        if BUFFER.match(cell) or INVERTER.match(cell):
            if INVERTER.match(cell):
                chain.inverters += 1
            source = pins.get("A", "")
            if source not in netlist.driver:
                break
            cell, name, pins = netlist.instances[netlist.driver[source][0]]
        else:
            break
    if not OUTPUT_GATE.match(cell):
        chain.start = f"{out_net} is driven by {cell} {name}, not a test_mode gate"
        return chain
    enables = [pin for pin in ("A", "B") if netlist.source_port(pins.get(pin, "")) == "test_mode"]
    if len(enables) != 1:
        chain.start = f"output gate {name} has no single test_mode input"
        return chain
    net = pins["B" if enables == ["A"] else "A"]

    # Back along the chain, one driver per step
    seen = set()
    while True:
        if net in netlist.inputs:
            chain.start = net
            chain.complete = net == f"scan_in[{index}]"
            break
        if CONSTANT.match(net):
            chain.start = f"constant {net}"
            break
        if net not in netlist.driver:
            chain.start = f"undriven net {net or '(none)'}"
            break
        driver = netlist.driver[net][0]
        if driver in seen:
            chain.start = f"a loop at {netlist.instances[driver][1]}"
            break
        seen.add(driver)
        cell, name, pins = netlist.instances[driver]
        if SCAN_FLOP.match(cell):
            chain.flops.append(name)
            net = pins.get("SI", "")
        elif LOCKUP_LATCH.match(cell):
            chain.latches += 1
            net = pins.get("D", "")
        elif BUFFER.match(cell):
            net = pins.get("A", "")
        elif INVERTER.match(cell):
            chain.inverters += 1
            net = pins.get("A", "")
        else:
            chain.start = f"{cell} {name}"
            break
    chain.flops.reverse()
    return chain


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit-models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("--report", required=True, help="readable chain report")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.kit_models)
    chains = [trace_chain(netlist, index) for index in range(arguments.chains)]

    on_chain = {}
    for chain in chains:
        for flop in chain.flops:
            on_chain.setdefault(flop, chain.index)
    scan_flop_names = {netlist.instances[index][1] for index in netlist.scan_flops}
    off_chain = sorted(scan_flop_names - set(on_chain))

    # Testbench table: chains and flops off chains, then index, flops, parity and traced flag per chain
    with open(arguments.table, "w") as table:
        table.write(f"{len(chains)} {len(off_chain)}\n")
        for chain in chains:
            table.write(f"{chain.index} {len(chain.flops)} {chain.parity} {int(chain.complete)}\n")

    with open(arguments.report, "w") as report:
        report.write(f"# Generated by tests/checks/scan_chains.py from {arguments.netlist}\n")
        report.write(f"# {len(scan_flop_names)} scan flops, {len(on_chain)} on chains, {len(off_chain)} on none\n")
        for chain in chains:
            first = chain.flops[0] if chain.flops else "-"
            last = chain.flops[-1] if chain.flops else "-"
            report.write(
                f"chain {chain.index}: {len(chain.flops)} flops, {chain.latches} lockup latches, "
                f"{chain.inverters} inverters, parity {chain.parity}, from {chain.start}, first {first}, last {last}\n"
            )
        for flop in off_chain[:20]:
            report.write(f"on no chain: {flop}\n")

    for chain in chains:
        print(
            f"chain {chain.index}: {len(chain.flops)} flops, {chain.latches} lockup latches, "
            f"parity {chain.parity}, from {chain.start}"
        )
    print(f"scan flops on no chain: {len(off_chain)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
