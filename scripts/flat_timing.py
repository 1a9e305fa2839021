#!/usr/bin/env python3
import argparse
import re
import sys

SKEW_SHARE = 0.05


def read(path):
    with open(path) as log:
        text = log.read()
    setup = re.search(r'^worst slack max (\S+)$', text, re.M)
    hold = re.search(r'^worst slack min (\S+)$', text, re.M)
    ports = re.findall(r'^FLAT port_registers (\S+) count (\d+) mean (\S+) worst (\S+) period (\S+) at (\S+)$', text, re.M)
    if setup is None or hold is None or len(ports) != 2:
        sys.exit(f'flat timing: {path} lacks a slack or port-register line')
    return float(setup.group(1)), float(hold.group(1)), ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--slow', required=True)
    parser.add_argument('--fast', required=True)
    parser.add_argument('--setup-floor-ps', type=float, default=0.0, help='least setup slack at SS')
    parser.add_argument('--hold-floor-ps', type=float, default=0.0, help='least hold slack at SS and FF')
    args = parser.parse_args()
    floors = ''
    if args.setup_floor_ps or args.hold_floor_ps:
        floors = f' (floors {args.setup_floor_ps:+.1f} ps setup at SS, {args.hold_floor_ps:+.1f} ps hold)'

    failed = False
    for corner, path in (('SS', args.slow), ('FF', args.fast)):
        setup, hold, ports = read(path)
        verdict = 'PASS' if hold >= args.hold_floor_ps and (corner == 'FF' or setup >= args.setup_floor_ps) else 'FAIL'
        failed |= verdict == 'FAIL'
        print(f'flat {corner}: setup {setup:+.1f} ps, hold {hold:+.1f} ps{floors}: {verdict}')
        for clock, count, mean, worst, period, pin in ports:
            limit = SKEW_SHARE * float(period)
            verdict = 'PASS' if int(count) > 0 and float(worst) <= limit else 'FAIL'
            failed |= verdict == 'FAIL'
            print(f'flat {corner}: {count} port registers on {clock} within {float(worst):.1f} ps of their mean '
                  f'{float(mean):.1f} ps (worst {pin}), limit {limit:.1f} ps: {verdict}')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
