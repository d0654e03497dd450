#!/usr/bin/env python3
"""Make every carry-in half of a rebuilt netlist propagate its unconnected CIN."""
import json
import sys

with open(sys.argv[1]) as f:
    design = json.load(f)
count = 0
for module in design['modules'].values():
    for cell in module.get('cells', {}).values():
        if cell['type'] == 'CCU2C' and cell['connections']['CIN'] == ['x'] \
                and int(cell['parameters']['INIT0'], 2) == 0x000A:
            cell['parameters']['INIT0'] = format(0x800A, '016b')
            count += 1
if count == 0:
    sys.exit('corrupt: no carry-in half found')
with open(sys.argv[2], 'w') as f:
    json.dump(design, f)
print(f'corrupt: {count} carry-in halves changed')
