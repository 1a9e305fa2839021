#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

CHECKS = ["opd_valid", "opd_tag", "ahb_hreadyout", "ahb_hresp", "ahb_hrdata", "register_tag"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--name", required=True, help="what was simulated, for the verdict line")
    args = parser.parse_args()

    if not Path(args.log).is_file():
        sys.exit(f"error: {args.log} is missing")
    log = Path(args.log).read_text()
    found = {name: (int(failures), int(count)) for name, failures, count in
             re.findall(r"^check (\w+) failures (\d+) \w+ (\d+)$", log, re.M)}
    problems = []
    for name in CHECKS:
        if name not in found:
            problems.append(f"{name} was not checked")
        elif found[name][1] == 0:
            problems.append(f"{name} was checked on no sample")
        elif found[name][0]:
            problems.append(f"{name} unknown or wrong in {found[name][0]} of {found[name][1]} samples")
    for problem in problems:
        print(f"FAIL {problem}")
    tags = found.get("register_tag", (0, 0))[1]
    status = "FAIL" if problems else "PASS"
    print(f"reset {args.name}: {len(CHECKS) - len(problems)} of {len(CHECKS)} outputs known after reset, "
          f"{tags} register tags read: {status}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
