#!/usr/bin/env python3
"""Static check of the pins, I/O standards, clock targets and flow options of gt_top."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")

# clock targets in MHz
PORT_CLOCKS = {
    "ttc_clk": 40,
    "link0_clk": 240,
    "link1_clk": 240,
    "link2_clk": 240,
    "link3_clk": 240,
    "eth_rxc": 125,
    "osc25": 25,
}
PLL_OUTPUTS = {
    "core_clk": 70,
    "machine_clk": 40,
    "out_serial_clk": 240,
    "out_frame_clk": 120,
    "out_feedback_clk": 40,
    "eth_clk": 125,
    "eth_clk90": 125,
}
LINK_CLOCK = 120
VCO_RANGE = (400, 800)

# I/O standards and banks
LVDS_PORTS = re.compile(r"^(ttc_clk|ttc_cmd|link[0-3]_(clk|data\[\d\])|out_clk|out_data\[\d\])$")
LVCMOS33_PORTS = re.compile(r"^flash_")
LVDS_PAIRS = 29
LVDS_INPUTS = re.compile(r"^(ttc_clk|ttc_cmd|link[0-3]_(clk|data\[\d\]))$")
TERMINATION = "100"
SIDE_BANKS = {2, 3, 6, 7}
BANK_VOLTAGE = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}

# flow options that the Makefile must keep
NEXTPNR_OPTIONS = ["--85k", "--package CABGA554", "--speed 7", "--lpf $(LPF)"]
CLOCK_LIST = "$(addprefix --clock ,$(CLOCKS))"
CLOCK_LIST_TARGETS = ["$(BUILD)/pnr/$(TOP).config", "release-pnr"]
HOLD_OPTION = "--require-hold"
FLOW_CLOCKS = ["core_clk", "machine_clk", "out_frame_clk", "out_serial_clk", "eth_clk",
               r"'g_link\[0\]'", r"'g_link\[1\]'", r"'g_link\[2\]'", r"'g_link\[3\]'"]
PINCHECK_CLOCKS = ["core_clk", "eth_clk", "out_serial_clk",
                   r"'g_link\[0\]'", r"'g_link\[1\]'", r"'g_link\[2\]'", r"'g_link\[3\]'"]
FORBIDDEN_OPTIONS = ["--timing-allow-fail", "--ignore-loops", "allow-unconstrained"]
CHECKED_OPTIONS = NEXTPNR_OPTIONS + [CLOCK_LIST, HOLD_OPTION]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def top_ports(path):
    text = strip_comments(path.read_text())
    header = re.search(r"module\s+gt_top\b.*?\((.*?)\);", text, re.DOTALL)
    if header is None:
        raise ValueError(f"no gt_top port list in {path}")
    ports = []
    for match in re.finditer(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                             header.group(1)):
        _, msb, lsb, name = match.groups()
        if msb is None:
            ports.append(name)
        else:
            low, high = sorted((int(msb), int(lsb)))
            ports.extend(f"{name}[{bit}]" for bit in range(low, high + 1))
    if not ports:
        raise ValueError(f"gt_top in {path} has no ports")
    return ports


def check_lpf(lpf_path, top_path, failures):
    lpf = strip_comments(lpf_path.read_text().replace("#", "//"))
    ports = top_ports(top_path)

    locates = re.findall(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', lpf)
    io_types = re.findall(r'IOBUF\s+PORT\s+"([^"]+)"[^;]*?\bIO_TYPE=(\w+)', lpf)
    frequencies = re.findall(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', lpf, re.IGNORECASE)

    sites = {}
    for port, site in locates:
        if port in sites:
            failures.append(f"{port} is located twice")
        sites[port] = site
    standards = {}
    for port, standard in io_types:
        if port in standards:
            failures.append(f"{port} has two IO_TYPE settings")
        standards[port] = standard

    # pins and I/O standards
    for port in ports:
        if port not in sites:
            failures.append(f"{port} has no LOCATE")
        if port not in standards:
            failures.append(f"{port} has no IO_TYPE")
        elif LVDS_PORTS.match(port):
            expected = "LVDS"
        elif LVCMOS33_PORTS.match(port):
            expected = "LVCMOS33"
        else:
            expected = "LVCMOS25"
        if port in standards and standards[port] != expected:
            failures.append(f"{port} is {standards[port]}, not {expected}")
    for port in sorted(set(sites) | set(standards)):
        if port not in ports:
            failures.append(f"{port} is constrained but is not a port of gt_top")
    # on-chip 100 ohm termination on every LVDS input, none on the drivers
    resistors = dict(re.findall(r'IOBUF\s+PORT\s+"([^"]+)"[^;]*?\bDIFFRESISTOR=(\w+)', lpf))
    for port in ports:
        if LVDS_INPUTS.match(port) and resistors.get(port) != TERMINATION:
            failures.append(f"LVDS input {port} has DIFFRESISTOR={resistors.get(port, 'none')}, not {TERMINATION}")
        elif not LVDS_INPUTS.match(port) and port in resistors:
            failures.append(f"{port} is not an LVDS input but has DIFFRESISTOR={resistors[port]}")

    lvds = [port for port in ports if standards.get(port) == "LVDS"]
    if len(lvds) != LVDS_PAIRS:
        failures.append(f"{len(lvds)} LVDS ports, not {LVDS_PAIRS}")
    by_site = {}
    for port, site in sites.items():
        if site in by_site:
            failures.append(f"{port} and {by_site[site]} share {site}")
        by_site[site] = port

    # banks from the Trellis pin database
    if not IODB.exists():
        failures.append(f"cannot read the pin database {IODB}")
        return
    database = json.loads(IODB.read_text())
    package = database["packages"]["CABGA554"]
    banks = {(m["row"], m["col"], m["pio"]): m["bank"] for m in database["pio_metadata"]}
    bank_voltage = {}
    for port, site in sorted(sites.items()):
        if site not in package:
            failures.append(f"{port} on {site}, which is not a CABGA554 ball")
            continue
        place = package[site]
        bank = banks[(place["row"], place["col"], place["pio"])]
        standard = standards.get(port)
        if standard == "LVDS" and bank not in SIDE_BANKS:
            failures.append(f"LVDS port {port} on {site} in bank {bank}, not a left or right bank")
        if standard in BANK_VOLTAGE:
            voltage = BANK_VOLTAGE[standard]
            other = bank_voltage.setdefault(bank, (voltage, port))
            if other[0] != voltage:
                failures.append(f"bank {bank} holds {other[1]} at {other[0]} V and {port} at {voltage} V")

    # clock ports
    given = {}
    for port, value in frequencies:
        given[port] = float(value)
    for port, target in PORT_CLOCKS.items():
        if port not in given:
            failures.append(f"clock port {port} has no FREQUENCY")
        elif given[port] != target:
            failures.append(f"clock port {port} at {given[port]:g} MHz, not {target} MHz")
    for port in given:
        if port not in PORT_CLOCKS:
            failures.append(f"FREQUENCY on {port}, which is not a clock port")


def check_plls(clocks_path, link_path, lpf_path, failures):
    text = strip_comments(clocks_path.read_text())
    lpf = lpf_path.read_text()
    reference = {port: float(value) for port, value in
                 re.findall(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s*MHZ', lpf, re.IGNORECASE)}

    instances = re.findall(r"((?:\(\*[^*]*\*\)\s*)*)EHXPLLL\s*#\((.*?)\)\s*(\w+)\s*\((.*?)\);", text, re.DOTALL)
    if not instances:
        failures.append(f"no EHXPLLL in {clocks_path}")
    found = {}
    pending = list(instances)
    for _ in range(len(instances) + 1):
        waiting = []
        for attributes, parameters, name, connections in pending:
            attribute = dict(re.findall(r'FREQUENCY_PIN_(\w+)\s*=\s*"([0-9.]+)"', attributes))
            parameter = dict(re.findall(r'\.(\w+)\s*\(\s*"?(\w+)"?\s*\)', parameters))
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\w*)\s*\)", connections))
            source = pins.get("CLKI")
            fin = reference.get(source, found.get(source))
            if fin is None:
                waiting.append((attributes, parameters, name, connections))
                continue
            try:
                feedback = parameter["FEEDBK_PATH"]
                vco = fin / int(parameter["CLKI_DIV"]) * int(parameter["CLKFB_DIV"]) * int(parameter[feedback + "_DIV"])
            except (KeyError, ValueError) as error:
                failures.append(f"{name}: cannot work out the VCO ({error})")
                continue
            if not VCO_RANGE[0] <= vco <= VCO_RANGE[1]:
                failures.append(f"{name}: VCO at {vco:g} MHz, outside {VCO_RANGE[0]} to {VCO_RANGE[1]} MHz")
            if "CLKI" in attribute and float(attribute["CLKI"]) != fin:
                failures.append(f"{name}: CLKI marked {attribute['CLKI']} MHz, but {source} runs at {fin:g} MHz")
            for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
                net = pins.get(output, "")
                if net not in PLL_OUTPUTS:
                    continue
                frequency = vco / int(parameter.get(output + "_DIV", 1))
                found[net] = frequency
                if frequency != PLL_OUTPUTS[net]:
                    failures.append(f"{name}.{output} ({net}) at {frequency:g} MHz, not {PLL_OUTPUTS[net]} MHz")
                if attribute.get(output) is None or float(attribute[output]) != PLL_OUTPUTS[net]:
                    failures.append(f"{name}.{output} ({net}) has FREQUENCY_PIN {attribute.get(output)}, "
                                    f"not {PLL_OUTPUTS[net]}")
        if not waiting:
            break
        pending = waiting
    for net in PLL_OUTPUTS:
        if net not in found:
            failures.append(f"PLL output {net} not found or its reference has no frequency")

    link = strip_comments(link_path.read_text())
    division = re.search(r'CLKDIVF\s*#\(\s*\.DIV\s*\(\s*"([0-9.]+)"\s*\)\s*\)', link)
    if division is None:
        failures.append(f"no CLKDIVF divider in {link_path}")
    elif PORT_CLOCKS["link0_clk"] / float(division.group(1)) != LINK_CLOCK:
        failures.append(f"link clock divided by {division.group(1)} is not {LINK_CLOCK} MHz")


def makefile_rules(text):
    joined = re.sub(r"\\\n", " ", text)
    variables, recipes, target = {}, {}, None
    for line in joined.splitlines():
        if line.startswith("\t"):
            if target is not None:
                recipes[target] += " " + line.strip()
            continue
        if line.lstrip().startswith("#"):
            continue
        assignment = re.match(r"^([A-Z_]+)\s*[:?]?=\s*(.*)$", line)
        if assignment:
            variables[assignment.group(1)] = assignment.group(2)
            target = None
            continue
        rule = re.match(r"^([^\s:=][^:=]*):(?!=)", line)
        if rule:
            target = rule.group(1).strip()
            recipes.setdefault(target, "")
        elif line.strip():
            target = None
    return variables, recipes


def check_flow(makefile_path, failures):
    text = makefile_path.read_text()
    variables, recipes = makefile_rules(text)

    nextpnr = variables.get("NEXTPNR")
    if nextpnr is None:
        failures.append("Makefile has no NEXTPNR setting")
    else:
        for option in NEXTPNR_OPTIONS:
            if option not in nextpnr:
                failures.append(f"NEXTPNR lacks {option}")

    clocks = variables.get("CLOCKS", "").split()
    if clocks != FLOW_CLOCKS:
        missing = [clock for clock in FLOW_CLOCKS if clock not in clocks]
        failures.append(f"CLOCKS is {' '.join(clocks) or 'empty'}, missing {' '.join(missing) or 'none'}")

    for target in CLOCK_LIST_TARGETS:
        if target not in recipes:
            failures.append(f"Makefile has no {target} target")
        elif CLOCK_LIST not in recipes[target]:
            failures.append(f"{target} does not pass the clock list to pnr_report.py")
    # release-pnr judges its seeds with release_check.py, which runs
    # pnr_report.py with the hold option
    if "scripts/release_check.py" not in recipes.get("release-pnr", ""):
        failures.append("release-pnr does not judge its seeds with scripts/release_check.py")
    release_check = makefile_path.parent / "scripts" / "release_check.py"
    if not release_check.is_file() or f'"{HOLD_OPTION}"' not in release_check.read_text():
        failures.append(f"scripts/release_check.py does not pass {HOLD_OPTION} to pnr_report.py")
    # PNR_RUN starts with variable settings, which timeout cannot run itself
    release_pnr = recipes.get("release-pnr", "")
    if "timeout" in release_pnr and "env $(PNR_RUN)" not in release_pnr:
        failures.append("release-pnr runs $(PNR_RUN) under timeout without env")
    if "scripts/pack_check.py" not in recipes.get("ci-pack", ""):
        failures.append("ci-pack does not check the device fit with pack_check.py")

    pincheck = [clock.rstrip(";") for clock in re.findall(r"--clock\s+(\S+)", recipes.get("pincheck", ""))]
    if pincheck != PINCHECK_CLOCKS:
        failures.append(f"pincheck checks the clocks {' '.join(pincheck) or 'none'}")

    for option in FORBIDDEN_OPTIONS:
        if option in text:
            failures.append(f"Makefile uses {option}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=ROOT, help="repository tree to check")
    args = parser.parse_args()
    root = args.root

    failures = []
    paths = {name: root / name for name in
             ("constraints/gt.lpf", "rtl/gt_top.sv", "rtl/gt_clocks.sv", "rtl/link_rx.sv", "Makefile")}
    for name, path in paths.items():
        if not path.is_file():
            failures.append(f"missing {name}")
    if not failures:
        try:
            check_lpf(paths["constraints/gt.lpf"], paths["rtl/gt_top.sv"], failures)
            check_plls(paths["rtl/gt_clocks.sv"], paths["rtl/link_rx.sv"], paths["constraints/gt.lpf"], failures)
            check_flow(paths["Makefile"], failures)
        except (ValueError, KeyError, OSError, json.JSONDecodeError) as error:
            failures.append(f"check could not run: {error}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("constraints and flow options pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
