import re
import sys
from pathlib import Path

OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
REPEATER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_")


def name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read(path):
    text = Path(path).read_text()
    aliases = {}
    instances = {}
    for statement in re.sub(r"//[^\n]*", "", text).split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "input", "output", "wire", "endmodule"):
            continue
        if words[0] == "assign":
            left, right = statement.split("=", 1)
            aliases[name(left.split(None, 1)[1])] = name(right)
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*", statement, re.S)
        if not match:
            sys.exit(f"error: {path}: unparsed statement {statement.strip()[:60]!r}")
        pins = {pin: name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
        instances[name(match.group(2))] = (match.group(1), pins)
    drivers = {}
    for instance, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (instance, pin)
    return text, aliases, instances, drivers


def source(net, aliases, instances, drivers):
    """The instance and pin that drive a net through repeaters, or None and the net."""
    while True:
        net = aliases.get(net, net)
        if net not in drivers:
            return None, net
        instance, pin = drivers[net]
        master, pins = instances[instance]
        if not REPEATER.match(master):
            return instance, pin
        net = pins["A"]


def reconnect(text, instance, pin, net):
    statement = re.search(r"\s\\?" + re.escape(instance) + r"\s*\(.*?\);", text, re.S)
    connection = statement and re.search(r"\." + pin + r"\(([^)]*)\)", statement.group(0))
    if not connection:
        sys.exit(f"error: no {pin} connection of {instance}")
    start = statement.start() + connection.start(1)
    return text[:start] + net + text[statement.start() + connection.end(1):]
