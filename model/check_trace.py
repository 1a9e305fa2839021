#!/usr/bin/env python3
import argparse
import sys

from prf_model import PORTS, UNKNOWN, CoreInputs, PrfModel, UndefinedInput

# name, element width, element count
FIELDS = [
    ("rst_n", 1, 1),
    ("iss_rd_valid", 1, 8),
    ("iss_rd_preg", 7, 8),
    ("iss_dst_valid", 1, 8),
    ("iss_dst_preg", 7, 8),
    ("iss_dst_int", 1, 8),
    ("res_valid", 1, 8),
    ("res_data", 128, 8),
    ("res_tag", 1, 8),
    ("opd_valid", 1, 8),
    ("opd_data", 128, 8),
    ("opd_tag", 1, 8),
]
MISMATCH_LIMIT = 20
HEX_DIGITS = "0123456789abcdef"
UNKNOWN_DIGITS = "xXzZ"


class TraceError(Exception):
    pass


def digits(bits):
    return (bits + 3) // 4


def parse_vector(text, bits):
    if len(text) != digits(bits):
        raise TraceError(f"expected {digits(bits)} hex digits, found {len(text)}")
    value = 0
    unknown = 0
    for char in text:
        value <<= 4
        unknown <<= 4
        if char in HEX_DIGITS:
            value |= HEX_DIGITS.index(char)
        elif char in UNKNOWN_DIGITS:
            unknown |= 0xF
        else:
            raise TraceError(f"bad digit {char!r}")
    return value, unknown


def unpack(value, unknown, width, count):
    mask = (1 << width) - 1
    elements = []
    for index in range(count):
        if (unknown >> (width * index)) & mask:
            elements.append(UNKNOWN)
        else:
            elements.append((value >> (width * index)) & mask)
    return elements


def parse_line(line):
    words = line.split()
    if len(words) != 2 + len(FIELDS):
        raise TraceError(f"expected {2 + len(FIELDS)} words, found {len(words)}")
    if not words[1].isdigit():
        raise TraceError(f"bad cycle number {words[1]!r}")
    record = {"cycle": int(words[1])}
    for (name, width, count), text in zip(FIELDS, words[2:]):
        try:
            value, unknown = parse_vector(text, width * count)
        except TraceError as error:
            raise TraceError(f"{name}: {error}") from None
        record[name] = unpack(value, unknown, width, count)
    return record


def render(value, width):
    if value is UNKNOWN:
        return "x" * digits(width)
    return format(value, f"0{digits(width)}x")


def check(lines):
    model = PrfModel()
    messages = []
    mismatches = 0
    cycles = 0
    compared = 0
    previous = None

    for number, line in enumerate(lines, 1):
        if line.split()[:1] != ["TRACE"]:
            continue
        try:
            record = parse_line(line)
        except TraceError as error:
            return False, messages + [f"TRACE FAIL line {number}: cannot parse: {error}"]
        cycle = record["cycle"]
        if previous is not None and cycle != previous + 1:
            return False, messages + [f"TRACE FAIL line {number}: cycle {cycle} follows cycle {previous}"]
        previous = cycle

        inputs = CoreInputs(
            record["iss_rd_valid"], record["iss_rd_preg"],
            record["iss_dst_valid"], record["iss_dst_preg"], record["iss_dst_int"],
            record["res_valid"], record["res_data"], record["res_tag"],
        )
        try:
            expected = model.step(inputs, record["rst_n"][0])
        except UndefinedInput as error:
            return False, messages + [f"TRACE FAIL cycle {cycle}: {error}"]
        cycles += 1

        # COMPARE OUTPUTS
        checked = False
        for port in range(PORTS):
            for name, width, want, seen in (
                ("opd_valid", 1, expected.valid[port], record["opd_valid"][port]),
                ("opd_tag", 1, expected.tag[port], record["opd_tag"][port]),
                ("opd_data", 128, expected.data[port], record["opd_data"][port]),
            ):
                if want is UNKNOWN:
                    continue
                checked = True
                if seen == want:
                    continue
                mismatches += 1
                messages.append(
                    f"MISMATCH cycle={cycle} port={port} field={name} "
                    f"expected={render(want, width)} seen={render(seen, width)}"
                )
                if mismatches == MISMATCH_LIMIT:
                    messages.append(f"TRACE FAIL stopped after {MISMATCH_LIMIT} mismatches")
                    return False, messages
        compared += checked

    summary = f"cycles={cycles} compared={compared}"
    if cycles == 0:
        return False, messages + ["TRACE FAIL empty trace: no TRACE line"]
    if not model.reset_done:
        return False, messages + [f"TRACE FAIL {summary}: the trace ends before a reset cycle has ended"]
    if mismatches:
        return False, messages + [f"TRACE FAIL {summary} mismatches={mismatches}"]
    if compared == 0:
        return False, messages + [f"TRACE FAIL {summary}: no output was comparable"]
    return True, messages + [f"TRACE PASS {summary}"]


def main():
    parser = argparse.ArgumentParser(description="Check a prf_top core-clock trace against the reference model.")
    parser.add_argument("trace", nargs="?", default="-", help="trace file, or - for standard input")
    arguments = parser.parse_args()

    try:
        if arguments.trace == "-":
            lines = sys.stdin.readlines()
        else:
            with open(arguments.trace) as handle:
                lines = handle.readlines()
    except OSError as error:
        print(f"TRACE FAIL cannot read {arguments.trace}: {error}")
        return 1

    passed, messages = check(lines)
    print("\n".join(messages))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
