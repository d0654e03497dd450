#!/usr/bin/env python3
"""Check that each RGMII receive input reaches its DDR register through a clock-centred fixed delay."""

import argparse
import json
import sys


def param_text(value):
    # Yosys writes string parameters as text and bit vectors as 0/1 strings
    if isinstance(value, str) and value and set(value) <= {"0", "1"} and len(value) % 8 == 0:
        raw = int(value, 2).to_bytes(len(value) // 8, "big")
        return raw.decode("ascii", "replace").lstrip("\0")
    return str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("--top", default="gt_top")
    parser.add_argument("--data", nargs="+", default=["eth_rxd", "eth_rx_ctl"], help="data ports")
    parser.add_argument("--clock", default="eth_rxc", help="receive clock port")
    parser.add_argument("--mode", default="SCLK_CENTERED")
    args = parser.parse_args()

    failures = []
    try:
        with open(args.netlist) as handle:
            modules = json.load(handle)["modules"]
        top = modules[args.top]
        ports = top["ports"]
        cells = top["cells"]
        clock_bits = ports[args.clock]["bits"]
        data_bits = [(f"{name}[{i}]" if len(ports[name]["bits"]) > 1 else name, bit)
                     for name in args.data for i, bit in enumerate(ports[name]["bits"])]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: cannot read the netlist: {error}")
        return 1

    def loads(bit):
        return [(name, cell, pin) for name, cell in cells.items()
                for pin, bits in cell["connections"].items()
                if bit in bits and cell.get("port_directions", {}).get(pin) == "input"]

    for port, bit in data_bits:
        sinks = loads(bit)
        delays = [(name, cell) for name, cell, pin in sinks if cell["type"] == "DELAYG" and pin == "A"]
        if len(sinks) != 1 or len(delays) != 1:
            kinds = ", ".join(sorted(f"{cell['type']}.{pin}" for _, cell, pin in sinks)) or "nothing"
            failures.append(f"{port} drives {kinds}, not one DELAYG")
            continue
        name, delay = delays[0]
        mode = param_text(delay["parameters"].get("DEL_MODE", "USER_DEFINED"))
        if mode != args.mode:
            failures.append(f"{port}: {name} is in {mode} mode, not {args.mode}")
        registers = [(n, c) for n, c, pin in loads(delay["connections"]["Z"][0])
                     if c["type"] == "IDDRX1F" and pin == "D"]
        if len(registers) != 1:
            failures.append(f"{port}: the delay {name} does not feed one IDDRX1F")
        elif registers[0][1]["connections"]["SCLK"] != clock_bits:
            failures.append(f"{port}: {registers[0][0]} is not clocked by {args.clock}")
        else:
            print(f"{port}: DELAYG {mode} -> IDDRX1F on {args.clock}")

    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
