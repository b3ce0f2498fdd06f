#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : output ports taken off a netlist for eqcheck
# ============================================================================
"""Reads a flat netlist on standard input and writes it with the named output
ports turned into wires, as the reference of the proof lacks them."""

import re
import sys


def main():
    names = set(sys.argv[1:])
    text = sys.stdin.read()
    head_end = text.index(");")
    head = text[:head_end]
    for name in names:
        head = re.sub(r"(\(|,)\s*\\?%s\s*(?=,|$)" % re.escape(name), r"\1", head)
        head = re.sub(r",\s*,", ",", head)
    head = re.sub(r"\(\s*,", "(", head)
    head = re.sub(r",\s*$", "", head)
    body = text[head_end:]
    for name in names:
        body = re.sub(r"\boutput(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(name), r"wire\1 %s;" % name, body)
    sys.stdout.write(head + body)


if __name__ == "__main__":
    main()
