#!/usr/bin/env python3

import argparse
import sys
from collections import Counter
from pathlib import Path

from measure_gating import ClockTrace, read_netlist
from spare_layout import KINDS, SPARE, Layout, spare_groups


def read_chains(path):
    if not Path(path).is_file():
        sys.exit(f"error: {path} is missing")
    places = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            sys.exit(f"error: {path}:{number}: unparsed chain line {line!r}")
        places[words[2].replace("\\", "")] = (int(words[0]), int(words[1]))
    if not places:
        sys.exit(f"error: {path} lists no chain")
    return places


def chain_domains(specs):
    """FIRST:LAST=PORT, the chains that shift on one clock port"""
    domains = {}
    for spec in specs:
        chains, _, port = spec.partition("=")
        first, _, last = chains.partition(":")
        for chain in range(int(first), int(last or first) + 1):
            domains[chain] = port
    return domains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--chains", required=True, help="chain report of the level")
    parser.add_argument("--chain-domain", action="append", required=True, metavar="FIRST:LAST=PORT")
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = Layout(args.layout, args.lef)
    groups = spare_groups(layout, args.groups)
    module, inputs, aliases, instances = read_netlist(args.netlist)
    trace = ClockTrace(module, inputs, aliases, instances)
    places = read_chains(args.chains)
    domains = chain_domains(args.chain_domain)
    lengths = Counter(chain for chain, _ in places.values())
    spares_in = Counter(chain for name, (chain, _) in places.items() if SPARE.match(name))
    problems = []

    def pins(name):
        return instances[name][1] if name in instances else {}

    def port(net):
        gates, source = trace.gates_above(net)
        return gates, source[5:] if source.startswith("port ") else None

    rows = []
    for number, kinds in sorted(groups.items()):
        prefix = f"spare_g{number:02d}"
        low = f"{prefix}_low"
        unmatched = [f"{name} is in the DEF and not in the netlist" if name not in instances else
                     f"{name} is {cell.master} in the DEF and {instances[name][0]} in the netlist"
                     for name, cell in kinds.values() if instances.get(name, (None,))[0] != cell.master]
        if unmatched:
            problems += unmatched
            continue

        # GATE AND FLOP
        gate, flop = pins(f"{prefix}_icg"), pins(f"{prefix}_flop")
        above, domain = port(gate["CLK"])
        flop_gates, flop_domain = port(flop["CLK"])
        if domain is None:
            problems.append(f"{prefix}_icg: clock traced to {trace.gates_above(gate['CLK'])[1]}, not to a port")
        if flop_gates[:1] != (f"{prefix}_icg",) or flop_domain != domain:
            problems.append(f"{prefix}_flop: clocked through {list(flop_gates)} from {flop_domain}, "
                            f"not through {prefix}_icg")
        for name, pin, wanted in ((f"{prefix}_flop", "D", low), (f"{prefix}_tielo", "L", low),
                                  (f"{prefix}_tiehi", "H", f"{prefix}_high")):
            if pins(name).get(pin) != wanted:
                problems.append(f"{name}: {pin} on {pins(name).get(pin)}, not on {wanted}")

        # The gate's enable is on scan_en with its test enable, which keeps
        # it closed in functional mode and open in shift.
        for name, pin in ((f"{prefix}_icg", "ENA"), (f"{prefix}_icg", "SE"), (f"{prefix}_flop", "SE")):
            enable = pins(name).get(pin)
            if enable is None or port(enable)[1] != "scan_en":
                problems.append(f"{name}: {pin} is not on scan_en")
        for kind in KINDS[:10]:
            stray = [pin for pin, net in pins(f"{prefix}_{kind}").items() if pin != "Y" and net != low]
            if stray:
                problems.append(f"{prefix}_{kind}: inputs {stray} not tied low")

        # SCAN CHAIN
        # A spare flop takes no clock in functional mode, so the spare flops
        # of a chain must be its last ones, behind every function flop.
        flop_name = f"{prefix}_flop"
        chain, position = places.get(flop_name, (None, None))
        if chain is None:
            problems.append(f"{flop_name} is in no chain")
        elif domains.get(chain) != domain:
            problems.append(f"{flop_name} is in chain {chain} ({domains.get(chain)}), not in a chain of {domain}")
        elif position < lengths[chain] - spares_in[chain]:
            problems.append(f"{flop_name} is at position {position} of chain {chain}, ahead of function flops "
                            f"(the chain's last {spares_in[chain]} of {lengths[chain]} must be its spare flops)")

        path = " < ".join(flop_gates + (domain or "?",))
        for kind in KINDS:
            name, cell = kinds[kind]
            where = (chain, position) if kind == "flop" and chain is not None else ("-", "-")
            clock = path if kind == "flop" else " < ".join(above + (domain or "?",)) if kind == "icg" else "-"
            rows.append(f"{name:18} {cell.master:22} {cell.x:9.3f} {cell.y:9.3f} {cell.orient:3} "
                        f"{domain or '?':8} {where[0]:>5} {where[1]:>8}  {clock}")

    for problem in problems:
        print(f"FAIL {args.level}: {problem}")
    if problems:
        print(f"{args.level} spare list: FAIL")
        return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    header = (f"# {args.level}: spare cells of the final layout, place in um (lower left corner) and orientation,\n"
              f"# clock domain (the port), scan chain and position of each flop, and the clock path of each\n"
              f"# flop and gate up to its port\n"
              f"# {'instance':16} {'cell':22} {'x':>9} {'y':>9} {'or':3} {'domain':8} {'chain':>5} {'position':>8}  clock path\n")
    Path(args.out).write_text(header + "\n".join(rows) + "\n")
    flops = Counter(row.split()[5] for row in rows if row.split()[0].endswith("_flop"))
    print(f"{args.level}: {len(rows)} spare cells in {len(groups)} groups, flops by domain {dict(sorted(flops.items()))}, "
          f"each in a chain of its domain behind the chain's function flops, written to {args.out}")
    print(f"{args.level} spare list: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
