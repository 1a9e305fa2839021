#!/usr/bin/env python3
import argparse
import re
import sys


def strip(text, module, port):
    header = re.search(r'^module\s+' + re.escape(module) + r'\s*\((.*?)\);', text, re.S | re.M)
    if header is None:
        sys.exit(f'strip_port: module {module} not found')
    ports = [name.strip() for name in header.group(1).split(',')]
    if port not in ports:
        sys.exit(f'strip_port: {module} has no port {port}')
    kept = ',\n    '.join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r'^(\s*)output(\s+\[\d+:\d+\])?\s+' + re.escape(port) + r'\s*;', re.M)
    text, count = declaration.subn(lambda match: f'{match.group(1)}wire{match.group(2) or ""} {port};', text, count=1)
    if count != 1:
        sys.exit(f'strip_port: no output declaration of {port}')
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--module', required=True)
    parser.add_argument('--port', required=True)
    parser.add_argument('netlist')
    parser.add_argument('out')
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.out, 'w') as target:
        target.write(strip(text, args.module, args.port))


if __name__ == '__main__':
    main()
