#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

OPENING = re.compile(r"^(test \w+ seed \d+ period_ns )(\S+)( )", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period-ns", type=float, required=True, help="period that each run is made to print")
    parser.add_argument("logs", nargs="+", help="simulation logs of the power runs")
    args = parser.parse_args()

    for log in args.logs:
        text = Path(log).read_text()
        found = OPENING.findall(text)
        if len(found) != 1:
            sys.exit(f"error: {log} has {len(found)} lines that open a bench run, not one")
        text = OPENING.sub(lambda match: f"{match.group(1)}{args.period_ns:.3f}{match.group(3)}", text)
        Path(log).write_text(text)
        print(f"{log}: period_ns {found[0][1]} now reads {args.period_ns:.3f}")


if __name__ == "__main__":
    main()
