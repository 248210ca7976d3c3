#!/usr/bin/env python3
"""Netlist copy without some outputs."""

import re
import sys


def main():
    if len(sys.argv) < 5:
        print('usage: drop_ports.py NETLIST TOP OUTPUT PORT...')
        return 2
    source, top, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()

    header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\)\s*;', text, re.DOTALL)
    if not header:
        print(f'drop_ports: no module {top} in {source}')
        return 2
    names = [name.strip() for name in header.group(1).split(',')]
    for port in ports:
        if port not in names:
            print(f'drop_ports: {top} has no port {port}')
            return 2
    kept = ', '.join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Turn each dropped output into a plain wire
    body_start = text.index(';', header.start()) + 1
    body_end = text.index('endmodule', body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(r'\boutput(\s*(?:\[[^\]]*\])?\s*)' + re.escape(port) + r'\s*;',
                              r'wire\1' + port + ';', body)
        if count != 1:
            print(f'drop_ports: cannot find the declaration of output {port}')
            return 2
    text = text[:body_start] + body + text[body_end:]

    with open(target, 'w') as handle:
        handle.write(text)
    print(f'drop_ports: {target} without {" ".join(ports)}')
    return 0


if __name__ == '__main__':
    raise SystemExit(main())
