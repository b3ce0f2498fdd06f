#!/usr/bin/env python3
# ============================================================================
# scan_chain_bad.py : netlist with one scan chain broken
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gate_netlist  # noqa: E402


def tie_pin(text, instance, pin):
    """Ties one pin of one instance to 0 in the netlist text."""
    start = text.find(f" {instance} ")
    if start < 0:
        sys.exit(f"instance {instance} not found")
    end = text.index(";", start)
    body, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"pin {pin} of {instance} not found")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--pin", choices=["SI", "SE"], required=True,
                        help="SI cuts the link into a flip-flop, SE keeps it out of the shift")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    modules = gate_netlist.read([args.netlist])
    chain = gate_netlist.trace_chain(modules, modules[args.top], args.chain)
    victim = chain.flops[len(chain.flops) // 2]
    text = tie_pin(open(args.netlist).read(), victim, args.pin)
    with open(args.out, "w") as out:
        out.write(text)
    print(f"{args.out}: {args.pin} of {victim}, flip-flop {len(chain.flops) // 2 + 1} of chain {args.chain}, tied to 0")


if __name__ == "__main__":
    main()
