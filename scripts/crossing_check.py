#!/usr/bin/env python3
"""Check every clock crossing of a routed run against its bound in crossings.txt.

Usage: crossing_check.py RUNDIR NETLIST, where RUNDIR holds pnr_run.sh's
routed.sdf, routed.json and report.json and NETLIST is the synthesized
netlist that it routed. doc/clocks.rst derives the bounds.
"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict, deque

HERE = os.path.dirname(os.path.abspath(__file__))

SDF_HEADER = re.compile(r'\((DELAYFILE|DELAY|ABSOLUTE|TIMINGCHECK|CELL)$')
SDF_META = re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM) "[^"]*"\)$')
SDF_DIVIDER = re.compile(r'\(DIVIDER /\)$')
SDF_TIMESCALE = re.compile(r'\(TIMESCALE 1ps\)$')
SDF_CELLTYPE = re.compile(r'\(CELLTYPE "([^"]*)"\)$')
SDF_INSTANCE = re.compile(r'\(INSTANCE ?(\S*)\)$')
TRIPLE = r'\((-?[0-9.]+):(-?[0-9.]+):(-?[0-9.]+)\)'
SDF_INTERCONNECT = re.compile(r'\(INTERCONNECT (\S+) (\S+) ' + TRIPLE + ' ' + TRIPLE + r'\)$')
SDF_IOPATH = re.compile(r'\(IOPATH (\S+) (\S+) ' + TRIPLE + ' ' + TRIPLE + r'\)$')
SDF_SETUPHOLD = re.compile(r'\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) '
                           + TRIPLE + ' ' + TRIPLE + r'\)$')
SDF_OTHER_CHECK = re.compile(r'\((PERIOD|WIDTH) \((posedge|negedge) (\S+)\) ' + TRIPLE + r'\)$')

# outputs whose net names name a launching or capturing cell
OUTPUT_PINS = ('Q', 'F')

# a matching figure in nextpnr's own report, to 5 ps
AGREE_NS = 0.005

# how launch and capture clocks are related, and the assumed clock figures
RELATIONS = ('one-pll', 'two-plls', 'none')
ASSUMED = ('output-phase', 'reference-phase', 'global-skew', 'global-insertion')
PLL_OUTPUTS = ('CLKOP', 'CLKOS', 'CLKOS2', 'CLKOS3')


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def split_pin(text):
    # the divider is the last unescaped '/'
    for index in range(len(text) - 1, -1, -1):
        if text[index] == '/' and (index == 0 or text[index - 1] != '\\'):
            return unescape(text[:index]), unescape(text[index + 1:])
    raise CheckError(f"no cell/pin divider in '{text}'")


def ps_pair(values):
    numbers = [float(value) / 1000.0 for value in values]
    return min(numbers), max(numbers)


# the table of clocks, assumed figures and crossings

def period_expression(text, clocks, line_number):
    if text == '-':
        return None
    match = re.fullmatch(r'([0-9.]+)\*(\w+)', text)
    if match:
        if match.group(2) not in clocks:
            raise CheckError(f"table line {line_number}: no clock '{match.group(2)}'")
        return float(match.group(1)) * clocks[match.group(2)]['period']
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"table line {line_number}: '{text}' is not a time") from None


def load_table(path):
    clocks, crossings = {}, []
    figures = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the crossing table: {error}") from None

    for line_number, line in enumerate(lines, 1):
        fields = line.split('#', 1)[0].split()
        if fields:
            try:
                read_table_line(fields, line_number, clocks, figures, crossings)
            except (ValueError, re.error) as error:
                raise CheckError(f"table line {line_number}: {error}") from None

    if not crossings:
        raise CheckError("the crossing table lists no crossing")
    if 'ram-clock-to-out' not in figures:
        raise CheckError("the crossing table has no ram-clock-to-out figure")
    missing = [name for name in ASSUMED if name not in figures]
    if missing:
        raise CheckError("the crossing table has no assumed figure for " + ", ".join(missing))
    return clocks, crossings, figures


def read_table_line(fields, line_number, clocks, figures, crossings):
    kind = fields[0]
    if kind == 'clock' and len(fields) == 4:
        clocks[fields[1]] = {'period': float(fields[2]), 'pattern': fields[3]}
    elif kind == 'link-clock' and len(fields) == 4:
        for link in range(4):
            clocks[fields[1].replace('{link}', str(link))] = {
                'period': float(fields[2]), 'pattern': fields[3].replace('{link}', str(link))}
    elif kind == 'assumed' and len(fields) == 3:
        if fields[1] not in ASSUMED:
            raise CheckError(f"table line {line_number}: no assumed figure is called '{fields[1]}'")
        figures[fields[1]] = float(fields[2])
    elif kind == 'ram-clock-to-out' and len(fields) == 3:
        figures[kind] = (float(fields[1]), float(fields[2]))
    elif kind == 'crossing' and len(fields) == 9:
        links = range(4) if '{link}' in fields[1] else [None]
        for link in links:
            row = [field.replace('{link}', str(link)) if link is not None else field for field in fields]
            name, source, launch, target, capture, largest, smallest, relation = row[1:]
            for clock in (source, target):
                if clock not in clocks:
                    raise CheckError(f"table line {line_number}: no clock '{clock}'")
            if relation not in RELATIONS:
                raise CheckError(f"table line {line_number}: '{relation}' is not one of {', '.join(RELATIONS)}")
            crossings.append({
                'name': name, 'source': source, 'launch': re.compile(launch),
                'target': target, 'capture': re.compile(capture),
                'largest': period_expression(largest, clocks, line_number),
                'smallest': period_expression(smallest, clocks, line_number),
                'relation': relation})
    else:
        raise CheckError(f"table line {line_number} not understood: {' '.join(fields)}")


# netlists: cell types, pins and net names

def load_netlist(path, kind):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise CheckError(f"cannot read the {kind} netlist: {error}") from None

    modules = design.get('modules', {})
    tops = [module for module in modules.values() if module.get('attributes', {}).get('top')]
    if len(modules) == 1:
        tops = list(modules.values())
    if len(tops) != 1:
        raise CheckError(f"{kind} netlist {path} has no single top module")
    top = tops[0]

    names = defaultdict(list)
    for name, net in top.get('netnames', {}).items():
        bits = net.get('bits', [])
        offset = int(net.get('offset', 0))
        for index, bit in enumerate(bits):
            if len(bits) == 1 and not net.get('offset') and not net.get('upto'):
                names[bit].append(name)
            else:
                number = offset + (len(bits) - 1 - index if net.get('upto') else index)
                names[bit].append(f"{name}[{number}]")

    cells = {}
    for name, cell in top.get('cells', {}).items():
        pins = {}
        for pin, bits in cell.get('connections', {}).items():
            if len(bits) == 1 and isinstance(bits[0], int):
                pins[pin] = list(names.get(bits[0], []))
        cells[name] = {'type': cell.get('type'), 'pins': pins}
    if not cells:
        raise CheckError(f"{kind} netlist {path} has no cells")
    return cells


def add_aliases(cells, synthesized):
    """nextpnr keeps one name per net, so the other names of each flip-flop's
    output come from the synthesized netlist that was routed."""
    missing = []
    for name, cell in cells.items():
        source = synthesized.get(name)
        if source is None:
            if cell['type'] == 'TRELLIS_FF':
                missing.append(name)
            continue
        for pin in OUTPUT_PINS:
            if pin in source['pins']:
                known = cell['pins'].setdefault(pin, [])
                seen = set(known)
                known += [alias for alias in source['pins'][pin] if alias not in seen]
    if missing:
        raise CheckError(f"{len(missing)} flip-flops of the routed netlist are not in the synthesized one "
                         f"(first {missing[0]}), so it is not the netlist that was routed")


# SDF: routing per net arc, cell arcs and timing checks

def load_sdf(path):
    interconnect = defaultdict(list)
    iopaths = defaultdict(list)
    checks = defaultdict(list)
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the SDF: {error}") from None

    instance = None
    timescale = False
    for line_number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text == ')' or SDF_HEADER.match(text) or SDF_META.match(text) or SDF_DIVIDER.match(text):
            continue
        if SDF_TIMESCALE.match(text):
            timescale = True
            continue
        if SDF_CELLTYPE.match(text):
            instance = None
            continue
        match = SDF_INSTANCE.match(text)
        if match:
            instance = unescape(match.group(1))
            continue
        match = SDF_INTERCONNECT.match(text)
        if match:
            source = split_pin(match.group(1))
            sink = split_pin(match.group(2))
            interconnect[source].append((sink, ps_pair(match.groups()[2:8])))
            continue
        match = SDF_IOPATH.match(text)
        if match and instance is not None:
            iopaths[instance].append((unescape(match.group(1)), unescape(match.group(2)),
                                      ps_pair(match.groups()[2:8])))
            continue
        match = SDF_SETUPHOLD.match(text)
        if match and instance is not None:
            setup = float(match.group(7)) / 1000.0
            hold = float(match.group(10)) / 1000.0
            checks[instance].append((unescape(match.group(2)), unescape(match.group(4)), match.group(3),
                                     setup, hold))
            continue
        if SDF_OTHER_CHECK.match(text) and instance is not None:
            continue
        raise CheckError(f"SDF line {line_number} not understood: {text}")

    if not timescale:
        raise CheckError("SDF has no 'TIMESCALE 1ps' line")
    if not interconnect:
        raise CheckError("SDF has no INTERCONNECT delays")
    return interconnect, iopaths, checks


# timing graph

class Timing:
    def __init__(self, cells, interconnect, iopaths, checks, clocks, figures):
        self.cells = cells
        self.clocks = clocks
        self.figures = figures
        self.edges = defaultdict(list)
        self.launches = defaultdict(list)
        self.launch_pins = {}
        self.clock_arcs = {}
        self.buffer_arcs = {}
        self.route_cache = {}
        self.chain_cache = {}
        self.ram_launches = set()
        self.name_cache = {}
        self.endpoints = {}
        unknown = set()

        for (cell, pin), sinks in interconnect.items():
            if cell not in cells:
                raise CheckError(f"SDF cell '{cell}' is not in the routed netlist")
            for (sink_cell, sink_pin), delay in sinks:
                if sink_cell not in cells:
                    raise CheckError(f"SDF cell '{sink_cell}' is not in the routed netlist")
                self.edges[(cell, pin)].append(((sink_cell, sink_pin), delay))
                if sink_pin.startswith('CLK') or sink_pin == 'WCK':
                    if (sink_cell, sink_pin) in self.clock_arcs:
                        raise CheckError(f"clock pin {sink_cell}.{sink_pin} has two drivers in the SDF")
                    self.clock_arcs[(sink_cell, sink_pin)] = ((cell, pin), delay)

        # A pin that some check times against is a clock pin of its cell, and
        # an arc from it is a launch. nextpnr has no arc from a LUT RAM's write
        # clock to its read output, so the table's figure stands in for it.
        clock_pins = defaultdict(dict)
        for cell, entries in checks.items():
            for data_pin, clock_pin, edge, setup, hold in entries:
                clock = self.clock_of(cell, clock_pin, unknown)
                clock_pins[cell][clock_pin] = clock
                old = self.endpoints.get((cell, data_pin))
                if old and old[0] != clock:
                    raise CheckError(f"{cell}.{data_pin} is checked against two clocks")
                setup_max = max(setup, old[1] if old else setup)
                hold_max = max(hold, old[2] if old else hold)
                self.endpoints[(cell, data_pin)] = (clock, setup_max, hold_max, clock_pin, edge)

        for cell, arcs in iopaths.items():
            for source, target, delay in arcs:
                if source in clock_pins.get(cell, {}):
                    self.launches[(cell, target)].append((clock_pins[cell][source], delay))
                    self.launch_pins[(cell, target)] = source
                else:
                    self.edges[(cell, source)].append(((cell, target), delay))
                if cells.get(cell, {}).get('type') == 'DCCA':
                    self.buffer_arcs[(cell, target)] = (source, delay)
        for cell, pins in clock_pins.items():
            if 'WCK' in pins and 'F' in cells[cell]['pins']:
                self.launches[(cell, 'F')].append((pins['WCK'], figures['ram-clock-to-out']))
                self.launch_pins[(cell, 'F')] = 'WCK'
                self.ram_launches.add((cell, 'F'))

        if unknown:
            raise CheckError("clock nets that the table does not name: " + ", ".join(sorted(unknown)))
        self.order = self.topological_order()

    def clock_of(self, cell, pin, unknown):
        nets = self.cells.get(cell, {}).get('pins', {}).get(pin)
        if nets is None:
            raise CheckError(f"clock pin {cell}.{pin} of the SDF is not connected in the routed netlist")
        found = {name for name, clock in self.clocks.items()
                 if any(re.search(clock['pattern'], net) for net in nets)}
        if len(found) == 1:
            return found.pop()
        if found:
            raise CheckError(f"clock net {nets[0]} matches clocks {', '.join(sorted(found))}")
        unknown.add(nets[0] if nets else f"{cell}.{pin}")
        return None

    def topological_order(self):
        incoming = defaultdict(int)
        nodes = set(self.edges) | set(self.launches)
        for node, sinks in self.edges.items():
            for sink, _ in sinks:
                incoming[sink] += 1
                nodes.add(sink)
        queue = deque(node for node in nodes if incoming[node] == 0)
        order = []
        while queue:
            node = queue.popleft()
            order.append(node)
            for sink, _ in self.edges.get(node, []):
                incoming[sink] -= 1
                if incoming[sink] == 0:
                    queue.append(sink)
        if len(order) != len(nodes):
            stuck = sorted(f"{cell}.{pin}" for cell, pin in nodes if incoming[(cell, pin)] > 0)[:5]
            raise CheckError("combinational loop through " + ", ".join(stuck))
        return order

    def propagate(self, starts):
        """Earliest and latest arrival per clock at every endpoint reached
        from the launch arcs in starts, {(cell, pin): [(clock, delay)]}."""
        arrival = {}
        for node, launches in starts.items():
            for clock, (early, late) in launches:
                slot = arrival.setdefault(node, {})
                old = slot.get(clock)
                slot[clock] = (early, late) if old is None else (min(old[0], early), max(old[1], late))
        reached = {}
        for node in self.order:
            times = arrival.get(node)
            if times is None:
                continue
            if node in self.endpoints:
                reached[node] = times
            for sink, (early, late) in self.edges.get(node, []):
                slot = arrival.setdefault(sink, {})
                for clock, (first, last) in times.items():
                    old = slot.get(clock)
                    candidate = (first + early, last + late)
                    slot[clock] = candidate if old is None else (min(old[0], candidate[0]),
                                                                 max(old[1], candidate[1]))
        return reached

    # clock network

    def clock_route(self, cell, pin):
        """Routed delay into a clock pin from the PLL output or pad behind it,
        through any global buffer, and the number of global network arcs."""
        key = (cell, pin)
        if key in self.route_cache:
            return self.route_cache[key]
        early = late = 0.0
        legs = 0
        node = key
        while True:
            arc = self.clock_arcs.get(node)
            if arc is None:
                raise CheckError(f"clock pin {node[0]}.{node[1]} has no routed arc in the SDF")
            (source, source_pin), (low, high) = arc
            early += low
            late += high
            if self.cells[source]['type'] != 'DCCA':
                break

            # nextpnr writes zero for every arc of a global net, and the
            # assumed global figures stand for them
            if low != 0 or high != 0:
                raise CheckError(f"global clock arc {source}.{source_pin} -> {node[0]}.{node[1]} is "
                                 f"{low:.3f} to {high:.3f} ns, and the table's global figures assume zero")
            legs += 1
            through = self.buffer_arcs.get((source, source_pin))
            if through is None:
                raise CheckError(f"global buffer {source} has no {source_pin} arc in the SDF")
            early += through[1][0]
            late += through[1][1]
            node = (source, through[0])
        result = ((source, source_pin), early, late, legs)
        self.route_cache[key] = result
        return result

    def clock_chain(self, cell, pin):
        """The PLL outputs behind a clock pin, from the PLL fed from a pad down
        to the one that drives the pin. Each level below the top carries the
        route from the PLL above into its CLKI less the route of its own
        feedback into CLKFB, because a PLL lines those two pins up."""
        key = (cell, pin)
        if key in self.chain_cache:
            return self.chain_cache[key]
        (pll, output), early, late, legs = self.clock_route(cell, pin)
        if self.cells[pll]['type'] != 'EHXPLLL' or output not in PLL_OUTPUTS:
            raise CheckError(f"clock pin {cell}.{pin} is driven from {pll}.{output}, not from a PLL output")
        pin_term = (early, late, legs, legs)

        chain = []
        while True:
            (source, source_pin), reference_early, reference_late, reference_legs = self.clock_route(pll, 'CLKI')
            if self.cells[source]['type'] != 'EHXPLLL':
                chain.append({'pll': pll, 'output': output, 'feedback': None, 'term': (0.0, 0.0, 0, 0)})
                break
            (fed_from, feedback), feedback_early, feedback_late, feedback_legs = self.clock_route(pll, 'CLKFB')
            if fed_from != pll or feedback not in PLL_OUTPUTS:
                raise CheckError(f"feedback of {pll} comes from {fed_from}.{feedback}, not from its own output")
            term = (reference_early - feedback_late, reference_late - feedback_early,
                    reference_legs - feedback_legs, reference_legs + feedback_legs)
            chain.append({'pll': pll, 'output': output, 'feedback': feedback, 'term': term})
            pll, output = source, source_pin
            if len(chain) > 8:
                raise CheckError(f"PLL chain behind {cell}.{pin} does not end at a pad")
        chain.reverse()
        result = (chain, pin_term)
        self.chain_cache[key] = result
        return result

    def skew(self, launch, capture, relation):
        """Earliest and latest capture edge less launch edge, each split into
        the routed part and the assumed part."""
        launch_chain, launch_pin = self.clock_chain(*launch)
        capture_chain, capture_pin = self.clock_chain(*capture)
        if launch_chain[0]['pll'] != capture_chain[0]['pll']:
            raise CheckError(f"{launch[0]} and {capture[0]} are clocked from unrelated PLLs "
                             f"{launch_chain[0]['pll']} and {capture_chain[0]['pll']}")
        same_pll = launch_chain[-1]['pll'] == capture_chain[-1]['pll']
        if same_pll != (relation == 'one-pll'):
            raise CheckError(f"{launch[0]} ({launch_chain[-1]['pll']}.{launch_chain[-1]['output']}) and "
                             f"{capture[0]} ({capture_chain[-1]['pll']}.{capture_chain[-1]['output']}) "
                             f"are not related as '{relation}'")

        # Levels down to the first one where the two chains part are common
        # and cancel. A level shared by both in its PLL but not its output
        # cancels too, less the phase error between the two outputs.
        common = 0
        while common < min(len(launch_chain), len(capture_chain)) and \
                all(launch_chain[common][key] == capture_chain[common][key] for key in ('pll', 'output')):
            common += 1
        output_errors = reference_errors = 0
        start = common
        if common < min(len(launch_chain), len(capture_chain)) and \
                launch_chain[common]['pll'] == capture_chain[common]['pll']:
            output_errors += 1
            start = common + 1

        sides = []
        for chain, pin_term in ((capture_chain, capture_pin), (launch_chain, launch_pin)):
            early, late, legs, arcs = pin_term
            for level in chain[start:]:
                early += level['term'][0]
                late += level['term'][1]
                legs += level['term'][2]
                arcs += level['term'][3]
                if level['feedback'] is not None:
                    reference_errors += 1
                    output_errors += level['output'] != level['feedback']
            sides.append((early, late, legs, arcs))
        (capture_early, capture_late, capture_legs, capture_arcs) = sides[0]
        (launch_early, launch_late, launch_legs, launch_arcs) = sides[1]

        # Global arcs on both sides pair off, each pair within the global skew.
        # One that is left over is an insertion that no feedback cancels.
        uncancelled = capture_legs - launch_legs
        pairs = (capture_arcs + launch_arcs - abs(uncancelled)) // 2
        figures = self.figures
        spread = (pairs * figures['global-skew'] + output_errors * figures['output-phase']
                  + reference_errors * figures['reference-phase'])
        insertion = abs(uncancelled) * figures['global-insertion']
        routed = (capture_early - launch_late, capture_late - launch_early)
        assumed = (-spread - (insertion if uncancelled < 0 else 0.0), spread + (insertion if uncancelled > 0 else 0.0))
        return routed, assumed

    def output_names(self, cell):
        result = self.name_cache.get(cell)
        if result is None:
            result = [cell, re.sub(r'_TRELLIS_FF_Q(_[0-9]+)?$', '', cell)]
            for pin in OUTPUT_PINS:
                result += self.cells[cell]['pins'].get(pin, [])
            self.name_cache[cell] = result
        return result


def matches(pattern, names):
    return any(pattern.fullmatch(name) for name in names)


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise CheckError(f"cannot read the report: {error}") from None
    net_timings = report.get('detailed_net_timings')
    if not net_timings:
        raise CheckError("report.json has no detailed_net_timings section (--detailed-timing-report)")

    # nextpnr's latest arrival at each sink of a net
    reported = {}
    for net in net_timings:
        for endpoint in net.get('endpoints', []):
            delay = endpoint.get('delay')
            if not isinstance(delay, list) or len(delay) != 2:
                raise CheckError(f"report endpoint of net {net.get('net')} has no [min, max] delay")
            reported[(net.get('driver'), net.get('port'), endpoint.get('cell'), endpoint.get('port'))] = delay[1]
    return reported


def check_row(row, timing, reported, covered, failures):
    """One crossing: its paths, figures and verdict as one printed line."""
    failures_before = len(failures)
    starts = {}
    for node, launches in timing.launches.items():
        cell, _ = node
        if not matches(row['launch'], timing.output_names(cell)):
            continue
        for clock, delay in launches:
            if clock == row['source']:
                starts.setdefault(node, []).append((clock, delay))
    if not starts:
        failures.append(f"{row['name']}: no launch cell matches '{row['launch'].pattern}' on {row['source']}")

    launch_clocks = {(node[0], timing.launch_pins[node]) for node in starts}
    skews = {}

    paths = 0
    latest = earliest = None
    for node, times in timing.propagate(starts).items():
        cell, pin = node
        capture, setup, hold, clock_pin, _ = timing.endpoints[node]
        if capture != row['target'] or row['source'] not in times \
                or not matches(row['capture'], timing.output_names(cell)):
            continue
        early, late = times[row['source']]
        paths += 1
        covered[(node, row['source'])].append((early, late))

        # the widest clock skew from any launch of the row to this capture
        skew = ((0.0, 0.0), (0.0, 0.0))
        if row['relation'] != 'none':
            if (cell, clock_pin) not in skews:
                pairs = [timing.skew(launch, (cell, clock_pin), row['relation']) for launch in sorted(launch_clocks)]
                skews[(cell, clock_pin)] = (min(pairs, key=lambda pair: pair[0][0] + pair[1][0]),
                                            max(pairs, key=lambda pair: pair[0][1] + pair[1][1]))
            low, high = skews[(cell, clock_pin)]
            skew = ((low[0][0], low[1][0]), (high[0][1], high[1][1]))
        if latest is None or late + setup - sum(skew[0]) > latest[0] + latest[2] - sum(latest[3]):
            latest = (late, f"{cell}.{pin}", setup, skew[0])
        if earliest is None or early - hold - sum(skew[1]) < earliest[0] - earliest[2] - sum(earliest[3]):
            earliest = (early, f"{cell}.{pin}", hold, skew[1])

        # an arc straight from a launch flip-flop must agree with nextpnr's report
        for start, launches in starts.items():
            if start in timing.ram_launches:
                continue
            for sink, (_, route) in timing.edges.get(start, []):
                if sink != node:
                    continue
                mine = max(delay[1] for _, delay in launches) + route
                theirs = reported.get((start[0], start[1], cell, pin))
                if theirs is None:
                    failures.append(f"{row['name']}: report.json has no timing for {start[0]}.{start[1]} -> {cell}.{pin}")
                elif abs(theirs - mine) > AGREE_NS:
                    failures.append(f"{row['name']}: {start[0]}.{start[1]} -> {cell}.{pin} is {mine:.3f} ns in the SDF "
                                    f"and {theirs:.3f} ns in report.json")

    line = f"{row['name']:<34} {row['source']:<8} {row['target']:<8} {paths:>5}"
    if paths == 0:
        failures.append(f"{row['name']}: no path from '{row['launch'].pattern}' to '{row['capture'].pattern}'")
        print(f"{line}  {'':>7}  {'':>6}  {'':>8}  {'':>6}  FAIL")
        return

    # A capture edge later than the launch edge gives setup more time and
    # hold less, so the earliest skew sets the largest bound and the latest
    # skew the smallest.
    verdict = 'pass' if len(failures) == failures_before else 'FAIL'
    largest = f"{latest[0]:7.2f}  {'-':>6}"
    if row['largest'] is not None:
        skew = sum(latest[3])
        bound = row['largest'] - latest[2] + skew
        largest = f"{latest[0]:7.2f}  {bound:6.2f}"
        if latest[0] > bound:
            verdict = 'FAIL'
            failures.append(f"{row['name']}: largest delay {latest[0]:.2f} ns into {latest[1]} is over its bound "
                            f"{bound:.2f} ns ({row['largest']:.2f} less setup {latest[2]:.2f}, clock skew {skew:+.2f}: "
                            f"{row['relation']}, routed {latest[3][0]:+.2f}, assumed {latest[3][1]:+.2f})")
    smallest = f"{earliest[0]:8.2f}  {'-':>6}"
    if row['smallest'] is not None:
        skew = sum(earliest[3])
        bound = row['smallest'] + earliest[2] + skew
        smallest = f"{earliest[0]:8.2f}  {bound:6.2f}"
        if earliest[0] < bound:
            verdict = 'FAIL'
            failures.append(f"{row['name']}: smallest delay {earliest[0]:.2f} ns into {earliest[1]} is under its "
                            f"bound {bound:.2f} ns ({row['smallest']:.2f} plus hold {earliest[2]:.2f}, clock skew "
                            f"{skew:+.2f}: {row['relation']}, routed {earliest[3][0]:+.2f}, assumed {earliest[3][1]:+.2f})")
    print(f"{line}  {largest}  {smallest}  {verdict}")


def check(paths, table_path):
    clocks, crossings, figures = load_table(table_path)

    for path in paths.values():
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    reported = read_report(paths['report'])
    cells = load_netlist(paths['netlist'], 'routed')
    add_aliases(cells, load_netlist(paths['synthesized'], 'synthesized'))
    interconnect, iopaths, checks = load_sdf(paths['sdf'])
    timing = Timing(cells, interconnect, iopaths, checks, clocks, figures)

    failures = []
    covered = defaultdict(list)
    print(f"{'Crossing':<34} {'From':<8} {'To':<8} {'Paths':>5}  {'Largest':>7}  {'Bound':>6}  "
          f"{'Smallest':>8}  {'Bound':>6}  Result")
    for row in crossings:
        check_row(row, timing, reported, covered, failures)

    # Every path into another clock's domain must belong to a listed crossing,
    # with no launch cell left out of the rows that cover its endpoint.
    unlisted = []
    for node, times in timing.propagate(timing.launches).items():
        capture = timing.endpoints[node][0]
        for clock, (early, late) in times.items():
            if clock == capture:
                continue
            rows = covered.get((node, clock))
            where = f"{clock} -> {capture} into {node[0]}.{node[1]}"
            if not rows:
                unlisted.append(f"unlisted crossing {where}, {early:.2f} to {late:.2f} ns")
            elif max(row[1] for row in rows) < late - 1e-6 or min(row[0] for row in rows) > early + 1e-6:
                unlisted.append(f"crossing {where} has launch cells outside its rows, {early:.2f} to {late:.2f} ns")
    failures += sorted(unlisted)
    return failures


def list_table(table_path):
    _, crossings, figures = load_table(table_path)
    print(f"{'Crossing':<34} {'From':<8} {'To':<8} {'Largest':>7} {'Smallest':>8}  Clocks")
    for row in crossings:
        largest = '-' if row['largest'] is None else f"{row['largest']:.2f}"
        smallest = '-' if row['smallest'] is None else f"{row['smallest']:.2f}"
        print(f"{row['name']:<34} {row['source']:<8} {row['target']:<8} {largest:>7} {smallest:>8}  {row['relation']}")
    print(f"{len(crossings)} crossings, assumed " + ", ".join(f"{name} {figures[name]:.2f} ns" for name in ASSUMED))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("rundir", nargs="?", help="pnr_run.sh output folder")
    parser.add_argument("synthesized", nargs="?", help="the netlist that pnr_run.sh was given")
    parser.add_argument("--table", default=os.path.join(HERE, "crossings.txt"), help="crossing table")
    parser.add_argument("--sdf", help="SDF in place of RUNDIR/routed.sdf")
    parser.add_argument("--netlist", help="routed netlist in place of RUNDIR/routed.json")
    parser.add_argument("--report", help="timing report in place of RUNDIR/report.json")
    parser.add_argument("--list", action="store_true", help="print the crossings and their bounds only")
    args = parser.parse_args()

    if args.list:
        try:
            list_table(args.table)
        except CheckError as error:
            print(f"FAIL: {error}")
            return 1
        return 0

    if args.synthesized is None:
        parser.error("give RUNDIR and the synthesized NETLIST")
    paths = {'synthesized': args.synthesized}
    for key, name in (('sdf', 'routed.sdf'), ('netlist', 'routed.json'), ('report', 'report.json')):
        given = getattr(args, key)
        if given is None and args.rundir is None:
            parser.error(f"give RUNDIR or --{key}")
        paths[key] = given if given is not None else os.path.join(args.rundir, name)

    try:
        failures = check(paths, args.table)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    if failures:
        print()
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print("\nevery crossing is within its bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
