#!/bin/sh
set -e
level=$1
chain=$2
python3 scripts/break_chain.py --netlist build/$level/place/$level.v --chains build/$level/place/scan_chains.txt \
  --chain $chain --position 100 --out build/$level/place/$level.v
