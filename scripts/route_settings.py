#!/usr/bin/env python3
"""Set nextpnr settings in a placed netlist before it is routed on its own.

nextpnr-ecp5 takes the settings stored in a placed JSON (written with
--no-route --write) over those of its command line, so a routing run with
--no-pack --no-place uses the router and the timing mode stored at
placement. This script writes them into the top module's settings:

    route_settings.py placed.json out.json router=router1 timing_driven=0

Values 0 and 1 are written as the 32-bit constants nextpnr stores for
booleans, other values as strings. It stops when the netlist has no top
module with settings or when an argument is not KEY=VALUE.
"""
import json
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, target, pairs = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        netlist = json.load(handle)
    tops = [m for m in netlist.get('modules', {}).values() if 'settings' in m]
    if len(tops) != 1:
        sys.exit(f'route_settings: {source}: expected one module with settings, found {len(tops)}')
    settings = tops[0]['settings']
    for pair in pairs:
        key, sep, value = pair.partition('=')
        if not sep or not key or not value:
            sys.exit(f'route_settings: not KEY=VALUE: {pair!r}')
        settings[key] = f'{int(value):032b}' if value in ('0', '1') else value
        print(f'route_settings: {key} = {settings[key]}')
    with open(target, 'w') as handle:
        json.dump(netlist, handle)


if __name__ == '__main__':
    main()
