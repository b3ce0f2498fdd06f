#!/usr/bin/env python3
# ============================================================================
# reset_state_bad.py : netlist with a control register left unreset
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gate_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True, help="a one-bit output port")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    # The register behind the output, through its buffers
    module = gate_netlist.read([args.netlist])[args.top]
    net = module.net(args.output)
    while True:
        instance, pin = gate_netlist.driver(module, net)
        if instance is None:
            sys.exit(f"no register found behind {args.output}")
        if pin == "QN":
            break
        net = module.pin_net(instance, "A")

    # Its data input takes its own output, so it keeps its start value of X
    # through the reset.
    text = open(args.netlist).read()
    start = text.find(f" {instance.name} ")
    end = text.index(";", start)
    own = instance.connections["QN"][0]
    body, count = re.subn(r"\.D\([^)]*\)", f".D({own})", text[start:end])
    if count != 1:
        sys.exit(f"pin D of {instance.name} not found")
    with open(args.out, "w") as out:
        out.write(text[:start] + body + text[end:])
    print(f"{args.out}: D of {instance.name}, behind {args.output}, now takes its own QN")


if __name__ == "__main__":
    main()
