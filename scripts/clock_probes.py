#!/usr/bin/env python3
import argparse
import json
import re
import sys

CLOCK_PORTS = ["clk_dsp", "clk_bus", "rx_clk", "clk_slp"]
TEST_PORTS = ["test_mode", "scan_en"]

SEQUENTIAL = re.compile(r"^(\$(.*dff.*|.*dlatch.*|sr|mem.*|fsm|scopeinfo)|sky130_fd_sc_hd__(s?e?df|dl[rx])|sky130_sram_)")
CLOCK_GATE = re.compile(r"lclkp")


# the testbench reference of each net bit, by the shortest public name
def bit_names(module, hierarchical):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or "$" in name:
            continue
        hdlname = net.get("attributes", {}).get("hdlname")
        if hierarchical and hdlname:
            parts = hdlname.split()
        else:
            parts = [name]
        path = "dut." + ".".join(escape(part) for part in parts)
        width = len(net["bits"])
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            if width == 1:
                reference = path
            else:
                number = offset + (width - 1 - index if upto else index)
                reference = f"{path}[{number}]"
            rank = (len(parts), width > 1, len(reference))
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, reference, ".".join(parts) + (f"[{number}]" if width > 1 else ""))
    return {bit: (reference, label) for bit, (_, reference, label) in names.items()}


def escape(identifier):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", identifier):
        return identifier
    return "\\" + identifier + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("include")
    parser.add_argument("--top", default="crx")
    parser.add_argument("--hierarchical", action="store_true")
    args = parser.parse_args()

    module = json.load(open(args.design))["modules"][args.top]
    cells = module["cells"]
    names = bit_names(module, args.hierarchical)

    # port bits
    port_bit = {}
    for port in CLOCK_PORTS + TEST_PORTS:
        if port not in module["ports"]:
            sys.exit(f"PULSE FAIL port {port} not in {args.design}")
        port_bit[port] = module["ports"][port]["bits"][0]

    # loads and drivers of each bit
    loads = {}
    driver = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            direction = directions.get(pin)
            if direction is None:
                sys.exit(f"PULSE FAIL no direction for {cell['type']} pin {pin}")
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "input":
                    loads.setdefault(bit, []).append((name, pin))
                else:
                    driver[bit] = (name, pin)

    # forward trace from each clock port
    source = {}
    for index, port in enumerate(CLOCK_PORTS):
        pending = [port_bit[port]]
        while pending:
            bit = pending.pop()
            if bit in source:
                if source[bit] != index:
                    sys.exit(f"PULSE FAIL {names.get(bit, (bit, bit))[1]} carries both "
                             f"{CLOCK_PORTS[source[bit]]} and {port}, a clock multiplexer this check does not handle")
                continue
            source[bit] = index
            for name, pin in loads.get(bit, []):
                cell = cells[name]
                if SEQUENTIAL.match(cell["type"]):
                    continue
                if CLOCK_GATE.search(cell["type"]) and pin != "CLK":
                    sys.exit(f"PULSE FAIL clock {port} reaches pin {pin} of clock gate {name}")
                directions = cell["port_directions"]
                for out_pin, bits in cell["connections"].items():
                    if directions[out_pin] == "output":
                        pending.extend(b for b in bits if isinstance(b, int))

    # a cell on the clock network that also takes an input from off it (a clock
    # gate, a multiplexer, any logic) can cut a pulse, so its output is watched.
    # buffers, inverters and delay cells pass the clock unchanged
    watched = []
    for name, cell in sorted(cells.items()):
        if SEQUENTIAL.match(cell["type"]):
            continue
        directions = cell["port_directions"]
        inputs = [(pin, bit) for pin, bits in cell["connections"].items() if directions[pin] == "input"
                  for bit in bits]
        clocks = [(pin, bit) for pin, bit in inputs if bit in source]
        others = [(pin, bit) for pin, bit in inputs if bit not in source]
        if not clocks or not others:
            continue
        outputs = [bit for pin, bits in cell["connections"].items() if directions[pin] == "output" for bit in bits]
        if len(clocks) != 1 or len(outputs) != 1:
            sys.exit(f"PULSE FAIL {name} ({cell['type']}) has {len(clocks)} clock inputs and "
                     f"{len(outputs)} outputs, which this check does not handle")
        watched.append((name, cell["type"], clocks[0], others, outputs[0]))

    if not watched:
        sys.exit(f"PULSE FAIL no gated clock found in {args.design}")

    # does a test control reach an enable through buffers alone
    def test_control(bit, depth=0):
        for port in TEST_PORTS:
            if bit == port_bit[port]:
                return port
        if depth > 16 or bit not in driver:
            return None
        name, _ = driver[bit]
        cell = cells[name]
        directions = cell["port_directions"]
        inputs = [b for pin, bits in cell["connections"].items() if directions[pin] == "input" for b in bits]
        if len(inputs) != 1 or not re.search(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)", cell["type"]):
            return None
        return test_control(inputs[0], depth + 1)

    def reference(bit):
        if bit not in names:
            sys.exit(f"PULSE FAIL net bit {bit} has no public name")
        return names[bit]

    lines = [f"// generated by scripts/clock_probes.py from {args.design}, do not edit",
             f"localparam WATCHED = {len(watched)};", "", "initial begin"]
    for index, (name, cell_type, (clock_pin, clock_bit), others, out_bit) in enumerate(watched):
        tests = sorted({test_control(bit) for _, bit in others} - {None})
        lines.append(f"  watch_cell[{index}] = \"{name}\";")
        lines.append(f"  watch_net[{index}] = \"{reference(out_bit)[1]}\";")
        lines.append(f"  watch_source[{index}] = {source[clock_bit]};")
        lines.append(f"  watch_test[{index}] = {1 if tests else 0};")
    lines.append("end")
    lines.append("")
    for index, (name, cell_type, (clock_pin, clock_bit), others, out_bit) in enumerate(watched):
        lines.append(f"always @({reference(out_bit)[0]}) watch_edge({index}, {reference(out_bit)[0]});")
        lines.append(f"assign watch_clock[{index}] = {reference(clock_bit)[0]};")
        for _, bit in others:
            lines.append(f"always @({reference(bit)[0]}) watch_enable({index});")
        lines.append("")
    open(args.include, "w").write("\n".join(lines))

    # table
    print(f"{'cell':32} {'type':28} {'output':24} {'clock':8} {'enables'}")
    for name, cell_type, (clock_pin, clock_bit), others, out_bit in watched:
        enables = ", ".join(f"{pin}={test_control(bit) or reference(bit)[1]}" for pin, bit in others)
        print(f"{name:32} {cell_type:28} {reference(out_bit)[1]:24} {CLOCK_PORTS[source[clock_bit]]:8} {enables}")


if __name__ == "__main__":
    main()
