#!/usr/bin/env python3
"""Trace every pixel bus bit of a gate netlist from bus_out_* back to bus_in_*."""

import argparse
import sys

from netlist import NetlistError, read_liberty, read_verilog

FIELDS = ["valid", "data", "pair", "row", "frame", "sol", "eof"]
BUS_BITS = 280
FLOPS_PER_BIT = 3
# The valid bits are cleared by the internal clk reset, so their rows may
# each pass one gate whose other inputs come from this synchronizer alone.
RESET_SYNCHRONIZER = "u_rst_clk."
CLOCK_PORT = "clk"
CONE_LIMIT = 64


class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells

    def driver(self, net):
        net = self.netlist.resolve(net)
        if net.startswith("const:"):
            return ("const", net, 0), net
        return self.netlist.drivers.get(net), net

    def through_buffers(self, net):
        """The first driver behind buffers and delay cells."""
        while True:
            driver, net = self.driver(net)
            if driver is None or driver[0] in ("port", "const"):
                return driver, net
            instance = driver[0]
            cell = self.cells[instance.cell]
            if not cell.is_buffer():
                return driver, net
            net = instance.pins[cell.inputs[0]][0]

    def reset_only(self, net):
        """True when the cone of net holds only reset synchronizer flops and constants."""
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            driver, net = self.driver(net)
            if net in seen:
                continue
            seen.add(net)
            if len(seen) > CONE_LIMIT or driver is None or driver[0] == "port":
                return False
            if driver[0] == "const":
                continue
            instance = driver[0]
            cell = self.cells[instance.cell]
            if cell.sequential:
                if not instance.name.startswith(RESET_SYNCHRONIZER):
                    return False
                continue
            for pin in cell.inputs:
                pending.extend(instance.pins.get(pin, []))
        return True

    def trace(self, field, output_bit, input_bit):
        faults = []
        flops = []
        gates = []
        inversions = 0
        net = output_bit
        while True:
            driver, net = self.driver(net)
            if driver is None:
                faults.append(f"net {net} has no driver")
                break
            if driver[0] == "const":
                faults.append(f"reaches the constant {net}")
                break
            if driver[0] == "port":
                if net != input_bit:
                    faults.append(f"reaches the port {net}")
                break
            instance, pin, _ = driver
            cell = self.cells[instance.cell]

            if cell.sequential:
                if "D" not in instance.pins or "CLK" not in instance.pins:
                    faults.append(f"passes {instance.name} ({instance.cell}), which has no D and CLK")
                    break
                flops.append(instance.name)
                function = cell.outputs.get(pin) or ""
                if function.startswith("!") or function.endswith("N"):
                    inversions += 1
                clock, clock_net = self.through_buffers(instance.pins["CLK"][0])
                if clock is None or clock[0] != "port" or clock_net != CLOCK_PORT:
                    faults.append(f"flop {instance.name} is not clocked by {CLOCK_PORT} through buffers")
                net = instance.pins["D"][0]
                continue

            if cell.is_buffer():
                net = instance.pins[cell.inputs[0]][0]
                continue
            if cell.is_inverter():
                inversions += 1
                net = instance.pins[cell.inputs[0]][0]
                continue

            path_pins = [name for name in cell.inputs if not self.reset_only(instance.pins[name][0])]
            if field == "valid" and len(path_pins) == 1:
                gates.append(instance.name)
                net = instance.pins[path_pins[0]][0]
                continue
            faults.append(f"passes {instance.name} ({instance.cell})")
            break

        if not faults:
            if len(flops) != FLOPS_PER_BIT:
                faults.append(f"passes {len(flops)} flops")
            if len(gates) > len(flops):
                faults.append(f"passes {len(gates)} reset gates")
            if not gates and inversions % 2:
                faults.append("arrives inverted")
        return flops, gates, faults


def bus_bits(netlist):
    pairs = []
    for field in FIELDS:
        output_name = f"bus_out_{field}"
        input_name = f"bus_in_{field}"
        for name, direction in ((output_name, "output"), (input_name, "input")):
            if netlist.ports.get(name) != direction:
                raise NetlistError(f"no {direction} port {name}")
        outputs = netlist.bits(output_name)
        inputs = netlist.bits(input_name)
        if len(outputs) != len(inputs):
            raise NetlistError(f"{output_name} and {input_name} differ in width")
        pairs.extend((field, output_bit, input_bit) for output_bit, input_bit in zip(outputs, inputs))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.lib)
        netlist = read_verilog(args.netlist, args.top, cells)
        pairs = bus_bits(netlist)
    except (NetlistError, OSError) as error:
        print(f"check_bus_flops: {error}")
        return 2
    if len(pairs) != BUS_BITS:
        print(f"check_bus_flops: {len(pairs)} bus bits, expected {BUS_BITS}")
        return 2

    tracer = Tracer(netlist, cells)
    failed = 0
    flop_count = 0
    gate_count = 0
    for field, output_bit, input_bit in pairs:
        flops, gates, faults = tracer.trace(field, output_bit, input_bit)
        flop_count += len(flops)
        gate_count += len(gates)
        if faults:
            failed += 1
            if failed <= 20:
                print(f"{output_bit}: {'; '.join(faults)}")

    print(f"bus bits  {len(pairs)}")
    print(f"flops     {flop_count}")
    print(f"reset gates on bus_out_valid  {gate_count}")
    print(f"failing bits  {failed}")
    print("check_bus_flops: " + ("FAIL" if failed else "PASS") + f" {args.netlist}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
