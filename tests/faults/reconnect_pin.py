#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import netlist

parser = argparse.ArgumentParser(description="Move one pin of a netlist's instance to another net, in place.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--instance", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--net", required=True, help="a net that some other pin already uses")
args = parser.parse_args()

text, aliases, instances, drivers = netlist.read(args.netlist)
if args.instance not in instances or args.pin not in instances[args.instance][1]:
    sys.exit(f"error: {args.netlist} has no pin {args.instance}/{args.pin}")
if not any(args.net in pins.values() for _, pins in instances.values()):
    sys.exit(f"error: no pin of {args.netlist} is on {args.net}")
before = instances[args.instance][1][args.pin]
Path(args.netlist).write_text(netlist.reconnect(text, args.instance, args.pin, args.net))
print(f"{args.instance}/{args.pin} moved from {before} to {args.net}")
