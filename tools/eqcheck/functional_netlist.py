#!/usr/bin/env python3
"""Copy a flat gate netlist with its scan wiring undone: scan outputs become internal wires and
scan pins of sub-blocks are given back the connection that the RTL has."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"functional_netlist: {message}")


def drop_output(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        fail(f"no module {top}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        fail(f"module {top} has no port {port}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        fail(f"no output declaration of {port}")
    return text


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced parentheses")


def connect(text, instance, pin, expression):
    head = re.search(r"^\s*\S+\s+" + re.escape(instance) + r"\s*\(", text, re.M)
    if head is None:
        fail(f"no instance {instance}")
    end = closing(text, head.end() - 1)
    body = text[head.end():end]
    connection = re.search(r"\." + re.escape(pin) + r"\s*\(", body)
    if connection is None:
        fail(f"instance {instance} has no connection to {pin}")
    open_index = head.end() + connection.end() - 1
    close_index = closing(text, open_index)
    return text[:open_index + 1] + expression + text[close_index:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--connect", action="append", default=[], metavar="INSTANCE/PIN=EXPRESSION")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    for port in args.drop_output:
        text = drop_output(text, args.top, port)

    for item in args.connect:
        target, _, expression = item.partition("=")
        instance, _, pin = target.rpartition("/")
        if not (instance and pin and expression):
            fail(f"cannot read --connect {item}")
        text = connect(text, instance, pin, expression)

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
