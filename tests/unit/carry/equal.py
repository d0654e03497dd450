#!/usr/bin/env python3
"""Prove two CCU2C netlists of one combinational module equal with yosys sat.

Usage: equal.py BEFORE AFTER TOP LOG [AFTER_NAME BEFORE_NAME]
Exit status 0 if they are equal, 1 if they differ, 2 if no answer was found.
"""
import json
import subprocess
import sys
import tempfile
from pathlib import Path


def prepare(source, target, top):
    # Only the top module is kept, so that yosys takes the cell models from
    # its own library, and outputs without a net get a bit of their own.
    with open(source) as f:
        design = json.load(f)
    module = design['modules'][top]
    design['modules'] = {top: module}
    next_bit = 1 + max(bit for cell in module['cells'].values()
                       for bits in cell['connections'].values() for bit in bits if isinstance(bit, int))
    for cell in module['cells'].values():
        for port, bits in cell['connections'].items():
            if cell['port_directions'][port] == 'output':
                for n, bit in enumerate(bits):
                    if bit == 'x':
                        bits[n] = next_bit
                        next_bit += 1
    with open(target, 'w') as f:
        json.dump(design, f)


def main():
    before, after, top, log = sys.argv[1:5]
    after_name, before_name = sys.argv[5:7] or ['rebuilt netlist', 'the synthesized one']
    with tempfile.TemporaryDirectory() as work:
        work = Path(work)
        prepare(before, work / 'before.json', top)
        prepare(after, work / 'after.json', top)
        # Undriven inputs, such as a rebuilt chain's CIN, become free
        # variables, so the proof holds for every value they could take.
        script = f'''
read_json {work}/after.json
rename {top} gate
read_verilog +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh
hierarchy -top gate
proc
flatten
setundef -anyseq
opt_clean
design -stash gate
read_json {work}/before.json
rename {top} gold
read_verilog +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh
hierarchy -top gold
proc
flatten
opt_clean
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts -show-ports miter
'''
        (work / 'equal.ys').write_text(script)
        result = subprocess.run(['yosys', '-q', '-l', log, '-s', str(work / 'equal.ys')],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    text = Path(log).read_text()
    if 'SUCCESS!' in text and result.returncode == 0:
        print(f'{top}: {after_name} proved equal to {before_name}')
    elif 'model found: FAIL!' in text:
        print(f'{top}: the netlists differ, see {log}')
        sys.exit(1)
    else:
        print(f'{top}: the proof did not run to an answer, see {log}')
        sys.exit(2)


if __name__ == '__main__':
    main()
